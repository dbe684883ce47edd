# Testbench targets: bench, bench-one TEST=resets, bench-lanes8, bench-reset-copies, bench-four-state TEST=resets, xcheck

# The simulators' command lines come from the tool include (FOUR_STATE_RUN, TWO_STATE_BUILD).
# Without it the two-state build falls back to Verilator, which sign-off runs the testbench in.
-include tools/tools.mk
TWO_STATE_BUILD ?= verilator

TB_BUILD := build/tb
TB_THREADS := 4
TB_PERIOD_NS := 0.709
# The twelve runs of sign-off. live also runs commands, conflicts dispatch, and resets cmd_reset and
# apb_reset (Groundsel top-level testbench, Runs).
TB_TESTS := fwd_brick tr_pass conflicts edges faces views backpressure live resets reset_min workload saturation

TB_SOURCES := tb/groundsel_tb_pkg.sv tb/handshake_checker.sv tb/groundsel_tb.sv
TB_DUT_SOURCES ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) \
	$(wildcard sim/cells/*.v) $(wildcard sim/models/*.v)

# Split functions and -O1 keep the C++ build of the largest file to a few minutes
TB_VERILATOR_FLAGS := --binary --timing -j $(TB_THREADS) --top-module groundsel_tb -Wno-fatal \
	-Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
	--output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: bench bench-one bench-build bench-lanes8 bench-reset-copies bench-four-state xcheck

$(TB_BUILD)/obj/groundsel_tb: $(TB_SOURCES) $(TB_DUT_SOURCES)
	@mkdir -p $(TB_BUILD)
	$(TWO_STATE_BUILD) $(TB_VERILATOR_FLAGS) -Mdir $(TB_BUILD)/obj -o groundsel_tb $(TB_SOURCES) $(TB_DUT_SOURCES) \
		> $(TB_BUILD)/build.log 2>&1 || { grep -A4 '%Error' $(TB_BUILD)/build.log | head -40; exit 1; }

bench-build: $(TB_BUILD)/obj/groundsel_tb

# Each run's last line decides its verdict
# Runs $(2) of the testbench $(1), logs in the testbench's folder
define tb_run_list
	@failed=0; \
	for test in $(2); do \
		start=$$(date +%s.%N); \
		$(1) +test=$$test +period_ns=$(TB_PERIOD_NS) > $(dir $(1))../$$test.log 2>&1; \
		seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
		if [ "$$(grep -v '^- ' $(dir $(1))../$$test.log | tail -1)" = "BENCH PASS" ]; then verdict=PASS; \
		else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-14s %s  %5.1f s\n' $$test $$verdict $$seconds; \
	done; \
	[ $$failed -eq 0 ]
endef

bench: $(TB_BUILD)/obj/groundsel_tb
	$(call tb_run_list,$(TB_BUILD)/obj/groundsel_tb,$(TB_TESTS))

# The block at 8 lanes, for the runs whose checks differ from 4 lanes (pairs waiting for a partner,
# and the dispatch rate of pairs). TEST picks one run.
TB_LANES8_BUILD := $(TB_BUILD)/lanes8
TB_LANES8_TESTS := commands dispatch

$(TB_LANES8_BUILD)/obj/groundsel_tb: $(TB_SOURCES) $(TB_DUT_SOURCES)
	@mkdir -p $(TB_LANES8_BUILD)
	$(TWO_STATE_BUILD) $(TB_VERILATOR_FLAGS) +define+GROUNDSEL_TB_LANES=8 -Mdir $(TB_LANES8_BUILD)/obj -o groundsel_tb \
		$(TB_SOURCES) $(TB_DUT_SOURCES) > $(TB_LANES8_BUILD)/build.log 2>&1 || \
		{ grep -A4 '%Error' $(TB_LANES8_BUILD)/build.log | head -40; exit 1; }

bench-lanes8: $(TB_LANES8_BUILD)/obj/groundsel_tb
	$(call tb_run_list,$(TB_LANES8_BUILD)/obj/groundsel_tb,$(or $(TEST),$(TB_LANES8_TESTS)))

# The bench with the one force inside the design, for the run port_reset: a copy of the core reset
# held one clk edge late (tb/reset_copies.svh)
TB_RESET_COPIES_BUILD := $(TB_BUILD)/reset_copies

$(TB_RESET_COPIES_BUILD)/obj/groundsel_tb: $(TB_SOURCES) tb/reset_copies.svh $(TB_DUT_SOURCES)
	@mkdir -p $(TB_RESET_COPIES_BUILD)
	$(TWO_STATE_BUILD) $(TB_VERILATOR_FLAGS) +define+GROUNDSEL_TB_RESET_COPIES +incdir+tb -Mdir $(TB_RESET_COPIES_BUILD)/obj \
		-o groundsel_tb $(TB_SOURCES) $(TB_DUT_SOURCES) > $(TB_RESET_COPIES_BUILD)/build.log 2>&1 || \
		{ grep -A4 '%Error' $(TB_RESET_COPIES_BUILD)/build.log | head -40; exit 1; }

bench-reset-copies: $(TB_RESET_COPIES_BUILD)/obj/groundsel_tb
	$(call tb_run_list,$(TB_RESET_COPIES_BUILD)/obj/groundsel_tb,port_reset)

bench-one: $(TB_BUILD)/obj/groundsel_tb
	@test -n "$(TEST)" || { echo "TEST is not set"; exit 1; }
	$(TB_BUILD)/obj/groundsel_tb +test=$(TEST) +period_ns=$(TB_PERIOD_NS) | tee $(TB_BUILD)/$(TEST).log
	@[ "$$(grep -v '^- ' $(TB_BUILD)/$(TEST).log | tail -1)" = "BENCH PASS" ]

# Four-state runs: FOUR_STATE_RUN takes a file list, a top, a seed and plusargs
define tb_file_list
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(2) > $(1)
endef

define tb_need_four_state
	@test -n '$(value FOUR_STATE_RUN)' || { echo 'FOUR_STATE_RUN is not defined (tools/tools.mk)'; exit 1; }
endef

bench-four-state:
	@test -n "$(TEST)" || { echo "TEST is not set"; exit 1; }
	$(tb_need_four_state)
	$(call tb_file_list,$(TB_BUILD)/bench.f,$(TB_SOURCES) $(TB_DUT_SOURCES))
	$(call FOUR_STATE_RUN,$(TB_BUILD)/bench.f,groundsel_tb,1,+test=$(TEST) +period_ns=$(TB_PERIOD_NS)) \
		> $(TB_BUILD)/$(TEST).four_state.log 2>&1; \
	grep -v -i warning $(TB_BUILD)/$(TEST).four_state.log | tail -3; \
	[ "$$(grep -c '^BENCH PASS' $(TB_BUILD)/$(TEST).four_state.log)" = 1 ]

# The reset check passes from an all-unknown start, and fails when the core reset is left out
xcheck:
	$(tb_need_four_state)
	$(call tb_file_list,$(TB_BUILD)/xcheck.f,$(TB_DUT_SOURCES) tests/xcheck/xcheck_tb.sv)
	$(call FOUR_STATE_RUN,$(TB_BUILD)/xcheck.f,xcheck_tb,1,) > $(TB_BUILD)/xcheck.log 2>&1; \
	grep '^XCHECK' $(TB_BUILD)/xcheck.log | tail -1; grep -q '^XCHECK PASS' $(TB_BUILD)/xcheck.log
	$(call FOUR_STATE_RUN,$(TB_BUILD)/xcheck.f,xcheck_tb,1,+no_core_reset) > $(TB_BUILD)/xcheck_no_reset.log 2>&1; \
	grep '^XCHECK' $(TB_BUILD)/xcheck_no_reset.log | tail -1; grep -q '^XCHECK FAIL' $(TB_BUILD)/xcheck_no_reset.log

# Gather latency: the four-state run keeps the RTL's assertions, which hold the gather from the
# bank address register (G0) to the lane operand register (G4) at four cycles
LATE_GATHER := $(TB_BUILD)/late_gather
.PHONY: gather-latency gather-latency-fails

gather-latency:
	$(tb_need_four_state)
	$(call tb_file_list,$(TB_BUILD)/gather.f,$(TB_SOURCES) $(TB_DUT_SOURCES))
	$(call FOUR_STATE_RUN,$(TB_BUILD)/gather.f,groundsel_tb,1,+test=fwd_brick +period_ns=$(TB_PERIOD_NS)) \
		> $(TB_BUILD)/gather.log 2>&1; \
	status=$$?; grep -i 'assert' $(TB_BUILD)/gather.log | head -3; tail -1 $(TB_BUILD)/gather.log; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(TB_BUILD)/gather.log)" = "BENCH PASS" ]

# The same run on a copy of the RTL whose gather takes five cycles must fail on the assertion
gather-latency-fails:
	$(tb_need_four_state)
	rm -rf $(LATE_GATHER) && mkdir -p $(LATE_GATHER) && cp -r rtl $(LATE_GATHER)/
	cd $(LATE_GATHER) && patch -s -p1 < $(CURDIR)/tests/faults/late_gather.patch
	$(call tb_file_list,$(TB_BUILD)/gather_late.f,$(TB_SOURCES) $(subst rtl/,$(LATE_GATHER)/rtl/,$(filter rtl/%,$(TB_DUT_SOURCES))) $(filter-out rtl/%,$(TB_DUT_SOURCES)))
	$(call FOUR_STATE_RUN,$(TB_BUILD)/gather_late.f,groundsel_tb,1,+test=fwd_brick +period_ns=$(TB_PERIOD_NS)) \
		> $(TB_BUILD)/gather_late.log 2>&1; \
	status=$$?; grep -m1 'brick_buffer.sv.*assertion failed' $(TB_BUILD)/gather_late.log; \
	[ $$status -ne 0 ] && grep -q 'brick_buffer.sv.*assertion failed' $(TB_BUILD)/gather_late.log
