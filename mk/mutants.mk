# ----------------------------------------------------------------------
# mutants.mk
# Equivalence proofs of mutants that no port shows
# ----------------------------------------------------------------------

MUTANT_EQUIV_DIR ?= build/mutant_equiv
MUTANT_EQUIV_SRC := scripts/mutant_equiv

.PHONY: mutant-equiv mutant-equiv-setup mutant-equiv-24 mutant-equiv-99 mutant-equiv-100

mutant-equiv: mutant-equiv-24 mutant-equiv-99 mutant-equiv-100
	@echo "MUTANT EQUIV PASS: 24, 99 and 100 change no port"

# The design's RTL, and a copy with every mutant patch applied
mutant-equiv-setup:
	rm -rf $(MUTANT_EQUIV_DIR)
	mkdir -p $(MUTANT_EQUIV_DIR)/mutant
	cp -r rtl $(MUTANT_EQUIV_DIR)/rtl
	cp -r rtl $(MUTANT_EQUIV_DIR)/mutant/rtl
	for patch in $(MUTANT_EQUIV_SRC)/*.patch; do \
	  patch -s -p1 -d $(MUTANT_EQUIV_DIR)/mutant < $$patch || exit 1; \
	done
	cp $(MUTANT_EQUIV_SRC)/*.sv $(MUTANT_EQUIV_SRC)/*.sby $(MUTANT_EQUIV_SRC)/*.ys $(MUTANT_EQUIV_DIR)

# Each control task must fail, or its proof shows nothing
define expect_fail
	@for task in $(2); do \
	  test "$$(cut -d' ' -f1 $(MUTANT_EQUIV_DIR)/$(1)_$$task/status)" = FAIL \
	    || { echo "MUTANT EQUIV CONTROL MISSED: $(1) $$task"; exit 1; }; \
	  echo "MUTANT EQUIV CONTROL CAUGHT: $(1) $$task"; \
	done
endef

# ----------------------------------------------------------------------
# 24: rotation product bit 22
# ----------------------------------------------------------------------

mutant-equiv-24: mutant-equiv-setup
	cd $(MUTANT_EQUIV_DIR) && yosys -q -l rotation.log -c $(CURDIR)/$(MUTANT_EQUIV_SRC)/rotation_equiv.tcl

# ----------------------------------------------------------------------
# 99: access address loaded in every cycle
# ----------------------------------------------------------------------

mutant-equiv-99: mutant-equiv-setup
	cd $(MUTANT_EQUIV_DIR) && sby -f -j 3 access.sby regs hold cover > access.log
	cd $(MUTANT_EQUIV_DIR) && sby -f -j 2 access.sby regs_free hold_short > access_controls.log || true
	$(call expect_fail,access,regs_free hold_short)

# ----------------------------------------------------------------------
# 100: hof_lost edge detect taken as a level
# ----------------------------------------------------------------------

mutant-equiv-100: mutant-equiv-setup
	cd $(MUTANT_EQUIV_DIR) && yosys -q -l lost_fanout.log -s lost_fanout.ys
	cd $(MUTANT_EQUIV_DIR) && sby -f -j 2 lost.sby func shift > lost.log
	cd $(MUTANT_EQUIV_DIR) && sby -f lost.sby free > lost_controls.log || true
	$(call expect_fail,lost,free)
