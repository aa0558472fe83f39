# =============================================================================
# corein.mk : ingress arbiter, payload buffer and header parser
# =============================================================================

COREIN_BUILD  := $(BUILD)/corein
COREIN_RTL    := rtl/core/ingress_arbiter.v rtl/core/payload_buffer.v rtl/core/header_parser.v
COREIN_TB     := tb/corein/tb_corein.v
COREIN_FRAMES ?= 300
COREIN_SEED   ?= 1

.PHONY: test-corein lint-corein ooc-corein mutants-corein
TEST_TARGETS += test-corein

# -----------------------------------------------------------------------------
# Lint and unit test, both directions
# -----------------------------------------------------------------------------
lint-corein:
	verilator --lint-only -Wall -Irtl/include rtl/core/ingress_arbiter.v --top-module ingress_arbiter
	verilator --lint-only -Wall -Irtl/include rtl/core/payload_buffer.v --top-module payload_buffer
	verilator --lint-only -Wall -Irtl/include -GDIRECTION=0 rtl/core/header_parser.v --top-module header_parser
	verilator --lint-only -Wall -Irtl/include -GDIRECTION=1 rtl/core/header_parser.v --top-module header_parser

test-corein: lint-corein
	@mkdir -p $(COREIN_BUILD)
	set -e; for d in 0 1; do \
	  $(PYTHON) tb/corein/gen_corein.py $$d $(COREIN_SEED) $(COREIN_FRAMES) $(COREIN_BUILD)/d$$d; \
	  iverilog -g2012 -Irtl/include -P tb_corein.DIRECTION=$$d -o $(COREIN_BUILD)/tb_d$$d.vvp \
	    $(COREIN_TB) $(COREIN_RTL); \
	  vvp -n $(COREIN_BUILD)/tb_d$$d.vvp +dir=$(COREIN_BUILD)/d$$d +seed=$(COREIN_SEED) \
	    > $(COREIN_BUILD)/tb_d$$d.log 2>&1 || true; \
	  grep -v WARNING $(COREIN_BUILD)/tb_d$$d.log; \
	  grep -q "^PASS tb_corein direction $$d" $(COREIN_BUILD)/tb_d$$d.log; \
	done

# -----------------------------------------------------------------------------
# Planted faults: every copy must fail the unit test
# -----------------------------------------------------------------------------
mutants-corein:
	@mkdir -p $(COREIN_BUILD)/mutants
	$(PYTHON) tb/corein/gen_corein.py 0 $(COREIN_SEED) $(COREIN_FRAMES) $(COREIN_BUILD)/d0
	$(PYTHON) tb/corein/gen_corein.py 1 $(COREIN_SEED) $(COREIN_FRAMES) $(COREIN_BUILD)/d1
	$(PYTHON) tb/corein/mutants.py $(COREIN_BUILD)/mutants $(COREIN_BUILD)

# -----------------------------------------------------------------------------
# Out-of-context synthesis and place and route, one pipeline per direction.
# The placer seeds of one direction run side by side, and every seed must
# report its Fmax and meet the target.
# -----------------------------------------------------------------------------
COREIN_FREQ      ?= 133
COREIN_PNR_SEED  ?= 1
COREIN_OOC_SEEDS ?= $(COREIN_PNR_SEED)

ooc-corein:
	@mkdir -p $(COREIN_BUILD)/ooc
	@rm -f $(COREIN_BUILD)/ooc/*.rc $(COREIN_BUILD)/ooc/pnr_*.log
	status=0; for d in 0 1; do \
	  yosys -q -l $(COREIN_BUILD)/ooc/synth_d$$d.log -p "read_verilog -Irtl/include \
	    $(COREIN_RTL) syn/corein/corein_ooc.v; chparam -set DIRECTION $$d corein_ooc; \
	    synth_ecp5 -top corein_ooc -json $(COREIN_BUILD)/ooc/corein_d$$d.json; \
	    tee -o $(COREIN_BUILD)/ooc/stat_d$$d.txt stat" || exit 1; \
	  yosys -q -p "read_verilog -Irtl/include $(COREIN_RTL) syn/corein/corein_ooc.v; \
	    chparam -set DIRECTION $$d corein_ooc; synth_ecp5 -noflatten -top corein_ooc; \
	    tee -o $(COREIN_BUILD)/ooc/units_d$$d.txt stat" || exit 1; \
	  for s in $(COREIN_OOC_SEEDS); do \
	    ( nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	        --json $(COREIN_BUILD)/ooc/corein_d$$d.json --freq $(COREIN_FREQ) --seed $$s \
	        --report $(COREIN_BUILD)/ooc/report_d$${d}_s$$s.json --log $(COREIN_BUILD)/ooc/pnr_d$${d}_s$$s.log \
	        > /dev/null 2>&1; echo $$? > $(COREIN_BUILD)/ooc/pnr_d$${d}_s$$s.rc ) & \
	  done; wait; \
	done; \
	for d in 0 1; do for s in $(COREIN_OOC_SEEDS); do \
	  line=$$(grep "Max frequency for clock" $(COREIN_BUILD)/ooc/pnr_d$${d}_s$$s.log 2>/dev/null | tail -1); \
	  [ -n "$$line" ] || { line="no Fmax reported"; status=1; }; \
	  [ "$$(cat $(COREIN_BUILD)/ooc/pnr_d$${d}_s$$s.rc 2>/dev/null)" = 0 ] || status=1; \
	  echo "direction $$d seed $$s: $${line#*: }"; \
	done; done; exit $$status
