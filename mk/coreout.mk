# =============================================================================
# coreout.mk : admission and rebuild unit test and OOC run
# =============================================================================

COREOUT_BUILD := $(BUILD)/coreout
COREOUT_RTL   := rtl/core/admission.v rtl/core/frame_rebuild.v rtl/core/rebuild_context.v \
                 rtl/core/header_store.v syn/coreout/coreout_top.v
COREOUT_SEED  ?= 1

.PHONY: test-coreout ooc-coreout mutants-coreout
TEST_TARGETS += test-coreout

# The mixed batches of gen_vectors.py and the drain rounds of
# gen_rebuild_cases.py run side by side in each direction. The drain rounds
# drop frames in the rebuild after their header reads while the four
# contexts compete for the payload buffer's read port, and the testbench
# checks every job take against the context's buffer.
test-coreout: export PYTHONDONTWRITEBYTECODE = 1
test-coreout:
	@mkdir -p $(COREOUT_BUILD)
	status=0; for d in 0 1; do \
	    $(PYTHON) tb/coreout/gen_vectors.py --direction $$d --seed $(COREOUT_SEED) \
	        --vectors $(COREOUT_BUILD)/vectors_d$$d.txt --expected $(COREOUT_BUILD)/expected_d$$d.json || exit 1; \
	    $(PYTHON) tb/review/gen_rebuild_cases.py --case drain --direction $$d \
	        --vectors $(COREOUT_BUILD)/drain_vectors_d$$d.txt --expected $(COREOUT_BUILD)/drain_expected_d$$d.json || exit 1; \
	    iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -Irtl/include -P tb_coreout.DIRECTION=$$d -o $(COREOUT_BUILD)/tb_d$$d.vvp \
	        tb/coreout/tb_coreout.v $(COREOUT_RTL) || exit 1; \
	    for run in "" drain_; do \
	        vvp -n $(COREOUT_BUILD)/tb_d$$d.vvp +vectors=$(COREOUT_BUILD)/$${run}vectors_d$$d.txt \
	            +log=$(COREOUT_BUILD)/$${run}sim_d$$d.log +seed=$(COREOUT_SEED) > $(COREOUT_BUILD)/$${run}vvp_d$$d.out 2>&1 & \
	    done; wait; \
	    for run in "" drain_; do \
	        if grep -q -E 'FAIL|ERROR' $(COREOUT_BUILD)/$${run}vvp_d$$d.out; then \
	            grep -m 20 -E 'FAIL|ERROR' $(COREOUT_BUILD)/$${run}vvp_d$$d.out; status=1; fi; \
	        grep -q '^simulation finished' $(COREOUT_BUILD)/$${run}vvp_d$$d.out || status=1; \
	        $(PYTHON) tb/coreout/check_results.py --expected $(COREOUT_BUILD)/$${run}expected_d$$d.json \
	            --log $(COREOUT_BUILD)/$${run}sim_d$$d.log || status=1; \
	    done; \
	done; \
	$(MAKE) --no-print-directory coreout-drain-fault || status=1; exit $$status

# The drain fault planted back, a context that leaves its drain while a read
# is granted, must be caught. Upstream drain rounds of seed 5 reach a grant in
# the first drain cycle on the current RTL; other seeds and the downstream
# rounds may not, so this run shows that the check still sees the fault. Only
# the job-take check counts, because another failure would hide a miss.
COREOUT_DRAIN_FAULT := s/if (inflight == 3.d0 \&\& !ret_valid \&\& !read_grant) begin/if (inflight == 3'd0 \&\& !ret_valid) begin/

.PHONY: coreout-drain-fault
coreout-drain-fault: export PYTHONDONTWRITEBYTECODE = 1
coreout-drain-fault:
	@mkdir -p $(COREOUT_BUILD)/drain_fault
	@sed -e "$(COREOUT_DRAIN_FAULT)" rtl/core/rebuild_context.v > $(COREOUT_BUILD)/drain_fault/rebuild_context.v
	@if cmp -s rtl/core/rebuild_context.v $(COREOUT_BUILD)/drain_fault/rebuild_context.v; then \
	    echo "coreout-drain-fault: the planted fault changed nothing"; exit 1; fi
	@$(PYTHON) tb/review/gen_rebuild_cases.py --case drain --direction 0 --seed 5 \
	    --vectors $(COREOUT_BUILD)/drain_fault/vectors.txt --expected $(COREOUT_BUILD)/drain_fault/expected.json
	@iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -Irtl/include -P tb_coreout.DIRECTION=0 \
	    -o $(COREOUT_BUILD)/drain_fault/tb.vvp tb/coreout/tb_coreout.v \
	    $(subst rtl/core/rebuild_context.v,$(COREOUT_BUILD)/drain_fault/rebuild_context.v,$(COREOUT_RTL))
	@vvp -n $(COREOUT_BUILD)/drain_fault/tb.vvp +vectors=$(COREOUT_BUILD)/drain_fault/vectors.txt \
	    +log=$(COREOUT_BUILD)/drain_fault/sim.log +seed=$(COREOUT_SEED) > $(COREOUT_BUILD)/drain_fault/vvp.out 2>&1; \
	caught=$$(grep -m1 'takes a job with' $(COREOUT_BUILD)/drain_fault/vvp.out); \
	if [ -n "$$caught" ]; then echo "coreout-drain-fault: planted fault caught: $$caught"; \
	else echo "coreout-drain-fault: planted fault not caught by the job-take check" \
	    "$$(grep -m1 -E 'FAIL|ERROR' $(COREOUT_BUILD)/drain_fault/vvp.out)"; exit 1; fi

# Planted faults in copies of the RTL and the vectors: each must add a
# failure to those of the unchanged design
mutants-coreout: export PYTHONDONTWRITEBYTECODE = 1
mutants-coreout:
	@mkdir -p $(COREOUT_BUILD)/mutants
	set -e; for d in 0 1; do \
	    $(PYTHON) tb/coreout/gen_vectors.py --direction $$d --seed $(COREOUT_SEED) \
	        --vectors $(COREOUT_BUILD)/vectors_d$$d.txt --expected $(COREOUT_BUILD)/expected_d$$d.json; \
	done
	$(PYTHON) tb/coreout/mutants.py $(COREOUT_BUILD)/mutants $(COREOUT_BUILD)

# Out-of-context place and route of one pipeline, both directions, 133 MHz.
# The placer seeds of one direction run side by side, and every seed must
# report its Fmax and meet 133 MHz.
COREOUT_OOC       := $(COREOUT_BUILD)/ooc
COREOUT_OOC_SEEDS ?= 1 2

ooc-coreout:
	@mkdir -p $(COREOUT_OOC)
	@rm -f $(COREOUT_OOC)/*.rc $(COREOUT_OOC)/pnr_*.log
	status=0; for d in 0 1; do \
	    yosys -q -l $(COREOUT_OOC)/synth_d$$d.log -p "read_verilog -Irtl/include $(COREOUT_RTL); \
	        chparam -set DIRECTION $$d coreout_top; \
	        synth_ecp5 -top coreout_top -json $(COREOUT_OOC)/coreout_d$$d.json; \
	        tee -o $(COREOUT_OOC)/stat_d$$d.txt stat" || { status=1; continue; }; \
	    for s in $(COREOUT_OOC_SEEDS); do \
	        ( nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 133 --seed $$s \
	            --json $(COREOUT_OOC)/coreout_d$$d.json --report $(COREOUT_OOC)/report_d$${d}_s$$s.json \
	            -l $(COREOUT_OOC)/pnr_d$${d}_s$$s.log > /dev/null 2>&1; \
	          echo $$? > $(COREOUT_OOC)/pnr_d$${d}_s$$s.rc ) & \
	    done; wait; \
	done; \
	for d in 0 1; do for s in $(COREOUT_OOC_SEEDS); do \
	    log=$(COREOUT_OOC)/pnr_d$${d}_s$$s.log; \
	    line=$$(grep "Max frequency" $$log 2>/dev/null | tail -1); \
	    [ -n "$$line" ] || { line="no Fmax reported"; status=1; }; \
	    [ "$$(cat $(COREOUT_OOC)/pnr_d$${d}_s$$s.rc 2>/dev/null)" = 0 ] || status=1; \
	    echo "direction $$d seed $$s: $${line#*: }"; \
	done; done; exit $$status

# -----------------------------------------------------------------------------
# Reply queue: fragmentation-needed replies and their rate limit, three
# seeds, then the planted faults of tb/reply/mutants.py, each of which must
# fail the same test
# -----------------------------------------------------------------------------
REPLY_BUILD := $(BUILD)/reply
REPLY_RTL   := rtl/core/reply_queue.v rtl/core/token_bucket.v
REPLY_SEEDS ?= 1 2 3

.PHONY: test-reply
TEST_TARGETS += test-reply

test-reply: export PYTHONDONTWRITEBYTECODE = 1
test-reply:
	@mkdir -p $(REPLY_BUILD)
	iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -o $(REPLY_BUILD)/tb.vvp \
	    tb/reply/tb_reply.v $(REPLY_RTL)
	status=0; for s in $(REPLY_SEEDS); do \
	    $(PYTHON) tb/reply/gen_reply.py --seed $$s --vectors $(REPLY_BUILD)/vectors_$$s.txt \
	        --expected $(REPLY_BUILD)/expected_$$s.json || exit 1; \
	    timeout 600 vvp -n $(REPLY_BUILD)/tb.vvp +vectors=$(REPLY_BUILD)/vectors_$$s.txt \
	        +log=$(REPLY_BUILD)/sim_$$s.log +seed=$$s > $(REPLY_BUILD)/vvp_$$s.out 2>&1 || status=1; \
	    echo "seed $$s:"; \
	    $(PYTHON) tb/reply/gen_reply.py --expected $(REPLY_BUILD)/expected_$$s.json \
	        --log $(REPLY_BUILD)/sim_$$s.log || status=1; \
	done; \
	$(PYTHON) tb/reply/mutants.py $(REPLY_BUILD)/mutants || status=1; \
	exit $$status
