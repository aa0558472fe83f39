# =============================================================================
# common.mk : beat link and block-RAM async FIFO unit tests
# =============================================================================

LINKS_BUILD      := $(BUILD)/links
LINKS_BEAT_SEEDS ?= 1 2 3
LINKS_FIFO_SEEDS ?= 1 2 3 4 5 6
LINKS_SIM        := iverilog -g2012 -Wall -Wno-timescale -Irtl/include

LINKS_BEAT_RTL := rtl/common/beat_serializer.v rtl/common/beat_deserializer.v \
                  rtl/common/async_fifo.v rtl/common/reset_sync.v
LINKS_FIFO_RTL := rtl/common/async_fifo.v rtl/common/reset_sync.v

.PHONY: test-links mutants-links
TEST_TARGETS += test-links

# -----------------------------------------------------------------------------
# Simulation builds
# -----------------------------------------------------------------------------
$(LINKS_BUILD)/beat.vvp: tb/common/tb_beat_link.v $(LINKS_BEAT_RTL)
	@mkdir -p $(@D)
	$(LINKS_SIM) -o $@ $^

$(LINKS_BUILD)/fifo.vvp: tb/common/tb_async_fifo_block.v $(LINKS_FIFO_RTL)
	@mkdir -p $(@D)
	$(LINKS_SIM) -o $@ $^

$(LINKS_BUILD)/fifo_fast%.vvp: tb/common/tb_async_fifo_block.v $(LINKS_FIFO_RTL)
	@mkdir -p $(@D)
	$(LINKS_SIM) -P tb_async_fifo_block.FAST_READ=$* -o $@ $^

# -----------------------------------------------------------------------------
# Seeds side by side; a run passes only with its PASS line and no ERROR line
# -----------------------------------------------------------------------------
test-links: $(LINKS_BUILD)/beat.vvp $(LINKS_BUILD)/fifo.vvp $(LINKS_BUILD)/fifo_fast1.vvp \
            $(LINKS_BUILD)/fifo_fast2.vvp
	@rm -f $(LINKS_BUILD)/*.log
	@for seed in $(LINKS_BEAT_SEEDS); do \
	    timeout 600 vvp -n $(LINKS_BUILD)/beat.vvp +seed=$$seed > $(LINKS_BUILD)/beat_$$seed.log 2>&1 & \
	done; \
	for seed in $(LINKS_FIFO_SEEDS); do \
	    timeout 600 vvp -n $(LINKS_BUILD)/fifo.vvp +seed=$$seed > $(LINKS_BUILD)/fifo_$$seed.log 2>&1 & \
	    timeout 600 vvp -n $(LINKS_BUILD)/fifo_fast1.vvp +seed=$$seed > $(LINKS_BUILD)/fifo_fast1_$$seed.log 2>&1 & \
	    timeout 600 vvp -n $(LINKS_BUILD)/fifo_fast2.vvp +seed=$$seed > $(LINKS_BUILD)/fifo_fast2_$$seed.log 2>&1 & \
	done; wait
	@status=0; \
	for seed in $(LINKS_BEAT_SEEDS); do \
	    log=$(LINKS_BUILD)/beat_$$seed.log; \
	    if grep -q '^PASS tb_beat_link' $$log && ! grep -q 'ERROR\|FAIL' $$log; then \
	        echo "beat links seed $$seed: PASS"; grep -E '^(direct|crossing) beats [25]:.*messages' $$log; \
	    else \
	        grep -E 'seed|ERROR|FAIL' $$log | head -20; echo "beat links seed $$seed: FAIL"; status=1; \
	    fi; \
	done; \
	for seed in $(LINKS_FIFO_SEEDS); do for kind in fifo fifo_fast1 fifo_fast2; do \
	    log=$(LINKS_BUILD)/$${kind}_$$seed.log; \
	    if grep -q '^PASS' $$log && ! grep -q 'ERROR\|FAIL' $$log; then \
	        echo "async_fifo block $$kind seed $$seed: `grep -E '^(wr period|PASS)' $$log | tr '\n' ' '`"; \
	    else \
	        grep -E 'seed|ERROR|FAIL' $$log | head -20; echo "async_fifo block $$kind seed $$seed: FAIL"; status=1; \
	    fi; \
	done; done; exit $$status

# -----------------------------------------------------------------------------
# Planted faults: every copy must fail its test
# -----------------------------------------------------------------------------
mutants-links:
	@mkdir -p $(LINKS_BUILD)/mutants
	$(PYTHON) tb/common/mutants.py $(LINKS_BUILD)/mutants

# -----------------------------------------------------------------------------
# Stale-result filter, both counter widths of the relay
# -----------------------------------------------------------------------------
STALE_BUILD   := $(BUILD)/stale
STALE_RTL     ?= rtl/common/stale_filter.v
STALE_SEEDS   ?= 1 2 3 4 5 6
STALE_WIDTHS  := 6 7
STALE_TIMEOUT ?= 120

.PHONY: test-stale
TEST_TARGETS += test-stale

$(STALE_BUILD)/stale_w%.vvp: tb/common/tb_stale_filter.v $(STALE_RTL)
	@mkdir -p $(@D)
	$(LINKS_SIM) -P tb_stale_filter.COUNT_W=$* -o $@ $^

test-stale: $(foreach width,$(STALE_WIDTHS),$(STALE_BUILD)/stale_w$(width).vvp)
	@rm -f $(STALE_BUILD)/*.log
	@for width in $(STALE_WIDTHS); do for seed in $(STALE_SEEDS); do \
	    timeout $(STALE_TIMEOUT) vvp -n $(STALE_BUILD)/stale_w$$width.vvp +seed=$$seed \
	        > $(STALE_BUILD)/w$${width}_$$seed.log 2>&1 & \
	done; done; wait
	@status=0; \
	for width in $(STALE_WIDTHS); do for seed in $(STALE_SEEDS); do \
	    log=$(STALE_BUILD)/w$${width}_$$seed.log; \
	    if grep -q '^PASS tb_stale_filter' $$log && ! grep -q 'ERROR\|FAIL' $$log; then \
	        echo "stale_filter COUNT_W $$width seed $$seed: `grep -E '^requests' $$log`"; \
	    else \
	        grep -E 'ERROR|FAIL' $$log | head -10; echo "stale_filter COUNT_W $$width seed $$seed: FAIL"; status=1; \
	    fi; \
	done; done; exit $$status
