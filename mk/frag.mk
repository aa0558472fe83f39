# =============================================================================
# frag.mk : fragment tracker unit test and planted faults
# =============================================================================

FRAG_BUILD      := $(BUILD)/frag
FRAG_RTL        := rtl/core/fragment_tracker.v
FRAG_FOLLOW_RTL := rtl/core/fragment_tracker.v rtl/core/admission.v
FRAG_SEEDS      ?= 1 2 3
FRAG_SIM        := iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array -Irtl/include

.PHONY: test-frag mutants-frag
TEST_TARGETS += test-frag

$(FRAG_BUILD)/tb.vvp: tb/frag/tb_fragment_tracker.v $(FRAG_RTL) rtl/include/relay_defs.vh
	@mkdir -p $(@D)
	$(FRAG_SIM) -o $@ tb/frag/tb_fragment_tracker.v $(FRAG_RTL)

$(FRAG_BUILD)/follow_d%.vvp: tb/frag/tb_frag_follow.v $(FRAG_FOLLOW_RTL) rtl/include/relay_defs.vh
	@mkdir -p $(@D)
	$(FRAG_SIM) -P tb_frag_follow.DIRECTION=$* -o $@ tb/frag/tb_frag_follow.v $(FRAG_FOLLOW_RTL)

# The tracker alone on three seeds, then tracker and admission both ways. A
# run passes only with its PASS line and no ERROR line.
test-frag: $(FRAG_BUILD)/tb.vvp $(FRAG_BUILD)/follow_d0.vvp $(FRAG_BUILD)/follow_d1.vvp
	verilator --lint-only -Wall -Irtl/include $(FRAG_RTL) --top-module fragment_tracker
	@for seed in $(FRAG_SEEDS); do \
	    timeout 600 vvp -n $(FRAG_BUILD)/tb.vvp +seed=$$seed > $(FRAG_BUILD)/tb_$$seed.log 2>&1 & \
	done; \
	for d in 0 1; do \
	    timeout 600 vvp -n $(FRAG_BUILD)/follow_d$$d.vvp > $(FRAG_BUILD)/follow_d$$d.log 2>&1 & \
	done; wait
	@status=0; for seed in $(FRAG_SEEDS); do \
	    log=$(FRAG_BUILD)/tb_$$seed.log; \
	    if grep -q '^PASS tb_fragment_tracker' $$log && ! grep -q 'ERROR\|FAIL' $$log; then \
	        echo "fragment tracker seed $$seed: `grep '^records' $$log`"; \
	    else \
	        grep -E 'ERROR|FAIL' $$log | head -20; echo "fragment tracker seed $$seed: FAIL"; status=1; \
	    fi; \
	done; \
	for d in 0 1; do \
	    log=$(FRAG_BUILD)/follow_d$$d.log; \
	    if grep -q "^PASS tb_frag_follow direction $$d" $$log && ! grep -q 'ERROR\|FAIL' $$log; then \
	        echo "tracker and admission direction $$d: `grep -c '^start' $$log` frames decided as expected"; \
	    else \
	        grep -E 'ERROR|FAIL' $$log | head -20; echo "tracker and admission direction $$d: FAIL"; status=1; \
	    fi; \
	done; exit $$status

# Planted faults in copies of the tracker and the admission, each a sed edit
# that must change its file and then fail its testbench
FRAG_TRACKER_MUTANTS := \
    's/fwd_w  <= s2_index == s3_index;/fwd_w  <= 1'"'"'b0;/' \
    's/fwd_h3 <= s2_index == h2_index;/fwd_h3 <= 1'"'"'b0;/' \
    's/(w_alloc ? tag_w_new : tag_w_kept)/tag_w_kept/' \
    's/if (match \&\& live)/if (match \&\& decided)/' \
    's/next_pending = checked \&\& state == ST_PENDING;/next_pending = state == ST_PENDING;/' \
    's/reason == `DROP_LOOKUP_LOST || reason == `DROP_TOO_BIG;/reason == `DROP_TOO_BIG;/' \
    's/IDLE_TICKS  = 8'"'"'d99;/IDLE_TICKS  = 8'"'"'d97;/' \
    's/low_w_new  <= s2_tag\[7:0\] == alloc_number;/low_w_new  <= 1'"'"'b1;/' \
    's/key_tag\[34:0\] ^ {27'"'"'d0, key_tag\[42:35\]}/key_tag[34:0]/'
FRAG_ADMISSION_MUTANTS := \
    's/look_follow                ? {port_service\[look_fixed\], look_fixed} :/1'"'"'b0 ? 3'"'"'d0 :/' \
    's/reason = snap_follow ? `DROP_FRAG_FOLLOW : snap_result;/reason = snap_result;/' \
    's/HOLD_LIMIT = 5'"'"'d19;/HOLD_LIMIT = 5'"'"'d3;/' \
    's/qry_free  <= snap_track == `TRK_FOLLOW_FREE;/qry_free  <= 1'"'"'b0;/'

mutants-frag:
	@mkdir -p $(FRAG_BUILD)/mutants
	@status=0; n=0; for edit in $(FRAG_TRACKER_MUTANTS); do \
	    n=$$((n + 1)); copy=$(FRAG_BUILD)/mutants/t$$n.v; \
	    sed "$$edit" $(FRAG_RTL) > $$copy; \
	    if cmp -s $$copy $(FRAG_RTL); then echo "tracker mutant $$n: edit changed nothing"; status=1; continue; fi; \
	    $(FRAG_SIM) -o $(FRAG_BUILD)/mutants/t$$n.vvp tb/frag/tb_fragment_tracker.v $$copy || { status=1; continue; }; \
	    timeout 600 vvp -n $(FRAG_BUILD)/mutants/t$$n.vvp +seed=1 > $(FRAG_BUILD)/mutants/t$$n.log 2>&1; \
	    if grep -q '^PASS' $(FRAG_BUILD)/mutants/t$$n.log; then \
	        echo "tracker mutant $$n: not caught ($$edit)"; status=1; \
	    else \
	        echo "tracker mutant $$n: caught, `grep -c ERROR $(FRAG_BUILD)/mutants/t$$n.log` errors ($$edit)"; \
	    fi; \
	done; \
	n=0; for edit in $(FRAG_ADMISSION_MUTANTS); do \
	    n=$$((n + 1)); copy=$(FRAG_BUILD)/mutants/a$$n.v; \
	    sed "$$edit" rtl/core/admission.v > $$copy; \
	    if cmp -s $$copy rtl/core/admission.v; then echo "admission mutant $$n: edit changed nothing"; status=1; continue; fi; \
	    $(FRAG_SIM) -o $(FRAG_BUILD)/mutants/a$$n.vvp tb/frag/tb_frag_follow.v $(FRAG_RTL) $$copy || { status=1; continue; }; \
	    timeout 600 vvp -n $(FRAG_BUILD)/mutants/a$$n.vvp > $(FRAG_BUILD)/mutants/a$$n.log 2>&1; \
	    if grep -q '^PASS' $(FRAG_BUILD)/mutants/a$$n.log; then \
	        echo "admission mutant $$n: not caught ($$edit)"; status=1; \
	    else \
	        echo "admission mutant $$n: caught, `grep -c ERROR $(FRAG_BUILD)/mutants/a$$n.log` errors ($$edit)"; \
	    fi; \
	done; exit $$status

# Out-of-context place and route of the tracker alone at 133 MHz, the
# placer seeds side by side; every seed must report its Fmax and meet it
FRAG_OOC       := $(FRAG_BUILD)/ooc
FRAG_OOC_SEEDS ?= 1 2

.PHONY: ooc-frag
ooc-frag:
	@mkdir -p $(FRAG_OOC)
	@rm -f $(FRAG_OOC)/*.rc $(FRAG_OOC)/pnr_*.log
	yosys -q -l $(FRAG_OOC)/synth.log -p "read_verilog -Irtl/include $(FRAG_RTL); \
	    synth_ecp5 -top fragment_tracker -json $(FRAG_OOC)/tracker.json; \
	    tee -o $(FRAG_OOC)/stat.txt stat"
	for s in $(FRAG_OOC_SEEDS); do \
	    ( nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 133 --seed $$s \
	        --json $(FRAG_OOC)/tracker.json --report $(FRAG_OOC)/report_s$$s.json \
	        -l $(FRAG_OOC)/pnr_s$$s.log > /dev/null 2>&1; echo $$? > $(FRAG_OOC)/pnr_s$$s.rc ) & \
	done; wait
	@status=0; for s in $(FRAG_OOC_SEEDS); do \
	    line=$$(grep "Max frequency" $(FRAG_OOC)/pnr_s$$s.log 2>/dev/null | tail -1); \
	    [ -n "$$line" ] || { line="no Fmax reported"; status=1; }; \
	    [ "$$(cat $(FRAG_OOC)/pnr_s$$s.rc 2>/dev/null)" = 0 ] || status=1; \
	    echo "tracker seed $$s: $${line#*: }"; \
	done; exit $$status
