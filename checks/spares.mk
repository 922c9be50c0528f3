# Spare cell islands: the list by island with a picture, and the check of a layout against the list

SPARES_LIST ?= $(PNR_DIR)/spares.txt
SPARES_DEF ?= $(BUILD)/eco/final.def
SPARES_DIR := $(BUILD)/spares
# Record of the spares that a metal ECO connected, empty for a layout that uses none
SPARES_USED ?=
SPARES_USED_OPTION = $(if $(SPARES_USED),--used $(SPARES_USED))
SPARES_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef)
SPARES_CHECK := python3 scripts/check_spares.py
SPARES_BROKEN_USED := used_off:'is on no net, recorded on' used_tied:'is left on' used_level:'drives no read logic'
SPARES_BROKEN := removed:'is not in the layout' open:'is on no net' level:'drives no read logic' \
	$(if $(SPARES_USED),$(SPARES_BROKEN_USED))

.PHONY: spares spares-check spares-check-broken

spares:
	@test -n "$(SPARES_LEFS)" || { echo "no ASAP7 LVT LEF under $(FLOW_HOME)" >&2; exit 1; }
	mkdir -p $(SPARES_DIR)
	rm -f $(SPARES_DIR)/summary.txt $(SPARES_DIR)/spares.png
	python3 scripts/spares_summary.py $(SPARES_LIST) --lef $(SPARES_LEFS) $(SPARES_USED_OPTION) > $(SPARES_DIR)/summary.txt
	cat $(SPARES_DIR)/summary.txt
	SPARES_DEF=$(SPARES_DEF) SPARES_USED=$(SPARES_USED) SPARES_PNG=$(SPARES_DIR)/spares.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/spares_picture.tcl
	test -s $(SPARES_DIR)/spares.png

spares-check:
	@test -n "$(SPARES_LEFS)" || { echo "no ASAP7 LVT LEF under $(FLOW_HOME)" >&2; exit 1; }
	$(SPARES_CHECK) $(SPARES_DEF) $(SPARES_LIST) --lef $(SPARES_LEFS) $(SPARES_USED_OPTION)

# Each copy of the layout must fail on its spare alone, after the check has read it to the end.
spares-check-broken:
	@test -n "$(SPARES_LEFS)" || { echo "no ASAP7 LVT LEF under $(FLOW_HOME)" >&2; exit 1; }
	mkdir -p $(SPARES_DIR)
	for case in $(SPARES_BROKEN); do \
	    kind=$${case%%:*}; pattern=$${case#*:}; copy=$(SPARES_DIR)/$$kind.def; log=$(SPARES_DIR)/$$kind.log; \
	    name=$$(python3 tests/cases/spares_broken.py $$kind $(SPARES_LIST) $(SPARES_DEF) $$copy $(SPARES_USED_OPTION)) || exit 1; \
	    status=0; $(SPARES_CHECK) $$copy $(SPARES_LIST) --lef $(SPARES_LEFS) $(SPARES_USED_OPTION) > $$log 2>&1 || status=$$?; \
	    rm -f $$copy; \
	    if test $$status -eq 1 && test "$$(grep -c '^FAIL' $$log)" -eq 1 && grep -qF "$$name $$pattern" $$log; then \
	        echo "spare $$name $$kind: fails as it must"; \
	    else \
	        echo "check_spares.py did not fail on spare $$name $$kind (exit $$status, log in $$log)" >&2; exit 1; \
	    fi; \
	done
