# deliberate test bug: the stitch fault's build step. It redoes the scan stitch of the placement
# stage on the database saved just before it, and writes the netlist and chain list that the
# scan shift check reads, so that a changed stitch script reaches them without a new placement.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN)

source flow/scan_stitch.tcl

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
