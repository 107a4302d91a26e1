# PINOUT

PINOUT_DEF ?= $(FINAL_DEF)
PINOUT_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
PINOUT_DOC ?= doc/pinout.rst

.PHONY: pinout
pinout: $(STAMPS)/final.done
	python3 scripts/pinout.py --def $(PINOUT_DEF) --lef $(PINOUT_LEFS) --out $(PINOUT_DOC)

# The revision must keep every pad, so its pinout must equal the committed one.
ECO_PINOUT_DEF ?= $(FLOW_WORK)/brookite_eco1_final.def
.PHONY: pinout-check
pinout-check:
	mkdir -p build/checks
	python3 scripts/pinout.py --def $(ECO_PINOUT_DEF) --lef $(PINOUT_LEFS) --out build/checks/pinout_$(notdir $(ECO_PINOUT_DEF)).rst
	cmp build/checks/pinout_$(notdir $(ECO_PINOUT_DEF)).rst $(PINOUT_DOC)
	@echo "pinout: the revision's pads equal $(PINOUT_DOC)"
