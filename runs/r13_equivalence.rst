Release 1.3 equivalence with release 1.2's RTL
==============================================

Release 1.3's patch narrows clock gates and keeps every register's data
select, so its RTL must equal release 1.2's in every register's next state
once the gates are taken as enables. ``make r13-equivalence-released``
(tools/equivalence_units.sh) proves it unit by unit. Every file that
differs is one unit (``can_bittime``, ``can_engine``, ``can_host_in``,
``can_regs``); the other 22 files are byte for byte release 1.2's. Each
unit is synthesized alone on both sides and proved in three steps:

#. release 1.2's RTL against its own netlist;
#. that netlist against release 1.3's netlist, with library clock gates
   taken as enables;
#. release 1.3's RTL against its own netlist.

``can_engine`` is proved twice, with its default ``ENGINE`` of 0 and,
through the wrapper tests/cases/equivalence/can_engine_e1.sv, with 1; the
block sets ``ENGINES`` to 2 in both. The other units take their default
parameters, which are those the block gives them.

Every step runs in the checker's mode ``reset``: from any state, after
``rst_n`` is held low for four ``clk`` cycles, outputs and next states must
agree for every input, so the four versions of a unit are equal. The keys
that let something off, as the pass line names them:

============================ ==============================================
Key                          What it leaves out
============================ ==============================================
``mode: reset``              registers are not paired one to one
``reset``, ``reset_cycles``  behaviour before the four cycles of reset
``constants: {scan_en: 0}``  scan shift and capture
``control_rule: off``        glitches on clocks and resets
``clock_gates: as_enables``  the gate latches themselves (step 2 only)
``golden_x: dont_care``      an x of the reference RTL may take any value
                             (steps 1 and 3 of ``can_bittime``,
                             ``can_host_in`` and ``can_regs``, whose
                             references each report one constant x)
============================ ==============================================

A whole-block proof of release 1.3's netlist against release 1.2's RTL
ended undecided twice, after 3,391 s and after 1,669 s, with 443 and 440
registers without a partner, because it needs the fact that the engines'
one-hot turn registers follow the stage counters, which only a search
inside one engine finds (about two minutes a step). Putting the units back
into the block rests on the other files being unchanged and on each unit
being proved for any inputs; it is not itself a machine proof. Scan shift,
the latches' timing and the enables' timing are not covered here; the
sign-off's timing covers the last two.

=============================================== ======== ================
Run                                             Result   Longest step
=============================================== ======== ================
release 1.3's RTL, ``make signoff`` of c0fd876  PASS     step 2 of
(build/r13/equivalence_released)                         ``can_engine``
``make ci`` of c0fd876                          PASS
engine change alone, ``rd_rsp_here`` taken out  FAIL     step 2, exit 1
of the frame gate's enable (bad input)
front-end, host and counter change, the offset  FAIL     step 2, exit 1
enable narrowed (bad input)
host data word gate's slot term inverted and    FAIL     step 2, exit 1
the increment enable's held term dropped (bad
input)
=============================================== ======== ================

The bad inputs fail in step 2 with counterexamples (``wr_data[0]`` of
engine 0 in frame 18,620 for the first). The first bad input was run
through tools/equivalence_units.sh itself (build/equiv_bad: ``can_engine``
and ``can_engine_e1`` step 2 exit 1, "equivalence of the units: FAIL");
the other two ran through the scratch script of which it is a copy.
