# Release 1.2 against release 1.1 (RELEASE_EQUIV_COMMIT, copied out of git) at the ports of every unit
# whose text changed, with the SRAM models in, and the whole block in one miter as well. Each proof
# prints PROVED, REFUTED or UNDECIDED, and the target passes only when all are PROVED. Three proofs
# run at a time, each on one thread.
RELEASE_EQUIV_COMMIT ?= 7d77e5a
RELEASE_EQUIV_RTL ?= rtl
RELEASE_EQUIV_DIR ?= build/release_equiv
RELEASE_EQUIV_SECONDS ?= 1800
RELEASE_EQUIV_JOBS ?= 3
RELEASE_EQUIV_WHOLE ?= --whole
RELEASE_EQUIV_BAD = tests/cases/release_gate_enable_tied.patch
RELEASE_EQUIV_FILES = $(RTL_FILES) sim/fakeregfile_64x64.sv sim/fakeram7_64x256.sv

.PHONY: release-equiv-copy release-equiv release-equiv-fails
release-equiv-copy:
	rm -rf $(RELEASE_EQUIV_DIR)/r11 $(RELEASE_EQUIV_DIR)/r12
	mkdir -p $(RELEASE_EQUIV_DIR)/r11/rtl $(RELEASE_EQUIV_DIR)/r11/sim $(RELEASE_EQUIV_DIR)/r12/rtl $(RELEASE_EQUIV_DIR)/r12/sim
	for file in $(RELEASE_EQUIV_FILES); do \
	  git show $(RELEASE_EQUIV_COMMIT):$$file > $(RELEASE_EQUIV_DIR)/r11/$$file || exit 1; \
	done
	for file in $(filter rtl/%,$(RELEASE_EQUIV_FILES)); do \
	  cp $(RELEASE_EQUIV_RTL)/$$(basename $$file) $(RELEASE_EQUIV_DIR)/r12/$$file || exit 1; \
	done
	cp $(filter sim/%,$(RELEASE_EQUIV_FILES)) $(RELEASE_EQUIV_DIR)/r12/sim/

release-equiv: release-equiv-copy
	python3 checks/release_equiv/units.py --old $(RELEASE_EQUIV_DIR)/r11 --new $(RELEASE_EQUIV_DIR)/r12 \
	  --out $(RELEASE_EQUIV_DIR)/equal --seconds $(RELEASE_EQUIV_SECONDS) --jobs $(RELEASE_EQUIV_JOBS) \
	  $(RELEASE_EQUIV_WHOLE) $(RELEASE_EQUIV_FILES)

# release 1.2 with the write gate of the block-store macros held shut must be refuted
release-equiv-fails: release-equiv-copy
	rm -rf $(RELEASE_EQUIV_DIR)/r12_tied
	cp -r $(RELEASE_EQUIV_DIR)/r12 $(RELEASE_EQUIV_DIR)/r12_tied
	patch -p1 -d $(RELEASE_EQUIV_DIR)/r12_tied -i $(CURDIR)/$(RELEASE_EQUIV_BAD)
	python3 checks/release_equiv/units.py --old $(RELEASE_EQUIV_DIR)/r11 --new $(RELEASE_EQUIV_DIR)/r12_tied \
	  --out $(RELEASE_EQUIV_DIR)/tied --seconds $(RELEASE_EQUIV_SECONDS) --jobs $(RELEASE_EQUIV_JOBS) \
	  $(RELEASE_EQUIV_FILES) > $(RELEASE_EQUIV_DIR)/tied.txt; \
	  status=$$?; cat $(RELEASE_EQUIV_DIR)/tied.txt; test $$status -ne 0
	grep -q '^frc_ram_2p64x64: REFUTED (' $(RELEASE_EQUIV_DIR)/tied.txt
