# LAYOUT CHECKS
# Each check reads the database DB (and the SPEF of its corner, where given) and ends on PASS or FAIL.
DB ?= build/bnd/5_place.odb
# The final stage writes a SPEF for each corner beside its database.
SPEF_SS ?= $(wildcard $(basename $(DB)).slow.spef)
SPEF_FF ?= $(wildcard $(basename $(DB)).fast.spef)
LAYOUT_CHECK_DIR ?= build/chk_lay
EAST_PINS = handoff/bnd_east_pins.txt
CORNER_LIBS_SS = $(SLOW_LIBS)
CORNER_LIBS_FF = $(FAST_LIBS)

.PHONY: lane-skew clock-tree slvt outline pin-order east-pins

# $(1) script, $(2) corner or "all", $(3) more environment. A check passes only when the tool ends
# without error on a last line of PASS.
define layout_check
( mkdir -p $(LAYOUT_CHECK_DIR); log=$(LAYOUT_CHECK_DIR)/$(1)_$(2).log; echo "$(1) $(2): $$log"; \
  CHECK_DB=$(DB) CHECK_CORNER=$(2) CORNER_LIBS="$(CORNER_LIBS_$(2))" CHECK_SPEF="$(SPEF_$(2))" \
  CHECK_REPORT=$(LAYOUT_CHECK_DIR)/$(1)_$(2).rpt $(3) $(PIN) $(LAYOUT) checks/$(1).tcl > $$log 2>&1; \
  status=$$?; grep -v -E "^(generated-by|read |\[INFO|\[WARNING)" $$log; echo; \
  test $$status -eq 0 && tail -1 $$log | grep -q "^PASS" )
endef

# Both corners run even when the first fails.
lane-skew:
	@$(call layout_check,lane_skew,SS); slow=$$?; $(call layout_check,lane_skew,FF); fast=$$?; \
	  test $$slow -eq 0 -a $$fast -eq 0

clock-tree:
	@$(call layout_check,clock_tree,SS); slow=$$?; $(call layout_check,clock_tree,FF); fast=$$?; \
	  test $$slow -eq 0 -a $$fast -eq 0

slvt:
	@$(call layout_check,slvt,all)

outline:
	@$(call layout_check,outline,all)

# east-pins writes the hand-off file from the final database; pin-order compares the committed file
# with a fresh copy from DB.
pin-order:
	@$(call layout_check,pin_order,all,EAST_PINS=$(LAYOUT_CHECK_DIR)/bnd_east_pins.txt)
	@diff -u $(EAST_PINS) $(LAYOUT_CHECK_DIR)/bnd_east_pins.txt > $(LAYOUT_CHECK_DIR)/pin_order.diff \
	  && echo "PASS: $(EAST_PINS) matches $(DB)" \
	  || { head -20 $(LAYOUT_CHECK_DIR)/pin_order.diff; echo "FAIL: $(EAST_PINS) differs from $(DB)"; exit 1; }

east-pins:
	@$(call layout_check,pin_order,all,EAST_PINS=$(EAST_PINS))
