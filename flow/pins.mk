# PIN COMPARISON
# Release 1.3 keeps release 1.2's outline and every pin, supply taps included,
# on the same layer, place and size. Release 1.2's abstract is unchanged in
# the 1.2.1 ECO, so that copy is the base.
PINS_LEF ?= views/ace_top.lef
PINS_BASE ?= eco/1.2.1/views/ace_top.lef
PINS_DIR := build/pins

.PHONY: check-pins
check-pins:
	python3 -B scripts/compare_pins.py --base $(PINS_BASE) --lef $(PINS_LEF)

# The comparison must fail on a copy with one RECT of hwrite moved 0.48 um in
# x and on a copy without tdo.
.PHONY: check-pins-fault
check-pins-fault:
	mkdir -p $(PINS_DIR)
	python3 -B scripts/damage_lef.py shift hwrite $(PINS_BASE) $(PINS_DIR)/shift.lef
	python3 -B scripts/damage_lef.py delete tdo $(PINS_BASE) $(PINS_DIR)/delete.lef
	for damage in shift delete; do \
	    ! python3 -B scripts/compare_pins.py --base $(PINS_BASE) --lef $(PINS_DIR)/$$damage.lef > $(PINS_DIR)/$$damage.log 2>&1 || exit 1; \
	done
	grep -E '^FAIL pin hwrite layer Metal[0-9]: base RECT .*, new RECT ' $(PINS_DIR)/shift.log
	grep -E '^FAIL pins: 1 of [0-9]+ pins changed \(hwrite\)$$' $(PINS_DIR)/shift.log
	grep -E '^FAIL pin tdo is missing in the new abstract' $(PINS_DIR)/delete.log
	grep -E '^FAIL pins: 1 of [0-9]+ pins missing \(tdo\)$$' $(PINS_DIR)/delete.log
	rm $(PINS_DIR)/*.lef
