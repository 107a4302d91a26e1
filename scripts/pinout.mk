# PINOUT

PINOUT_DEF ?= $(FINAL_DEF)
PINOUT_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
PINOUT_DOC ?= doc/pinout.rst

.PHONY: pinout
pinout: $(STAMPS)/final.done
	python3 scripts/pinout.py --def $(PINOUT_DEF) --lef $(PINOUT_LEFS) --out $(PINOUT_DOC)
