# Release 1.2: the worst case of frame ends (Specification, Frame ends under
# load) on release 1.2's sources, in four-state simulation from unknown
# registers. Besides the checks of release 1.1's run, each done record's wait
# is held to the Specification's longest wait, and a valid record must leave
# its context by the channel's next start of frame. R12_WORST_RTL=rtl runs it
# on release 1.0's RTL, and R12_WORST_ARGS adds plusargs, for example
# +worst_wait_limit=800.
R12_WORST = build/r12/worst
R12_WORST_PATCHES = eco/eco1.patch eco/r12.patch eco/r12_worst.patch
R12_WORST_BITS = 15 133 225
R12_WORST_RTL = $(R12_WORST)/src/rtl
R12_WORST_ARGS =
R12_WORST_BENCH = $(addprefix $(R12_WORST)/src/,model/cangw_model_frame.sv model/cangw_model.sv \
	tb/cangw_tb_pkg.sv tb/can_line.sv tb/host_source.sv tb/host_sink.sv tb/ring_master.sv tb/cangw_tb.sv)

.PHONY: worst-case
worst-case:
	@rm -rf $(R12_WORST) && mkdir -p $(R12_WORST)/src
	@cp -r rtl tb model $(R12_WORST)/src/
	@for patch in $(R12_WORST_PATCHES); do \
	  patch -s -d $(R12_WORST)/src -p1 < $$patch || { echo "worst case: $$patch does not apply"; exit 1; }; \
	done
	@status=0; \
	for bit in $(R12_WORST_BITS); do \
	  log=$(R12_WORST)/bit$$bit.log; \
	  start=$$(date +%s%N); \
	  timeout 600 $(SIMULATE) cangw_tb +incdir+$(R12_WORST)/src/tb $(patsubst rtl/%,$(R12_WORST_RTL)/%,$(DESIGN_RTL)) \
	    $(R12_WORST_BENCH) $(NETLIST_MODELS) +test=worst +worst_bit=$$bit +period_ns=7.5 $(R12_WORST_ARGS) \
	    > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  grep -E "FAIL|^worst: (bit|host|[0-9]+ done|valid|no valid)" $$log | head -12; \
	  [ $$code -eq 0 ] || { status=1; grep -i -m 2 -A 1 "assert" $$log; echo "worst case: the simulator ended with status $$code at $$bit cycles"; }; \
	  grep -qE "^worst: [0-9]+ done records" $$log || { echo "worst case: no record waits at $$bit cycles"; status=1; }; \
	  [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] || status=1; \
	  echo "worst case: bit $$bit cycles in $$(( seconds / 10 )).$$(( seconds % 10 )) s"; \
	done; \
	if [ $$status -eq 0 ]; then echo "worst case: PASS"; else echo "worst case: FAIL"; exit 1; fi
