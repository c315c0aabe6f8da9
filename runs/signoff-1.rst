signoff-1: first whole sign-off run of the engine
=================================================

``signoff run signoff/zdec_engine.toml -j 6`` on the routed engine of a clean checkout of commit
bb9f69f (run route-1's engine), without the locked folder beside it, so the lock check was not
applicable. It took about 55 minutes. The lines below are those it printed first::

    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    FAIL  structure    4 of 6 items passed
            fail unread_input: 21 unread inputs not listed under [[allow]] ...: fill_data[124], ...
            fail drivers: 4 nets with drivers that can fight ...: scan_out[0], ... scan_out[3]
    PASS  placement    4 of 4 items passed
    PASS  bench        12 of 12 items passed
    ERROR parasitics   0 of 1 items passed
            [ERROR STA-1670] .../parasitics/SS.spef line 119795, syntax error
    PASS  crossings    2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  routing      6 of 6 items passed

The timing, power and drop checks all stopped on one cause. The clock tree stage gives each SRAM
clock pin a leaf buffer of its own, and named the new net after the macro instance with its escaped
brackets (``u_litbuf_g_bank\_0\__u_sram_u_macro_clock_net``). The extraction carried the
backslashes into the SPEF, and the timer's reader refused them. Commit 77efaf7 names those nets
without backslashes; the next whole run will show whether timing, power and drop then run.

The structure check found two real faults of our own. The 21 unread inputs are bits of the fill
rows that no table uses (for example the top four bits of each FSE entry, zero by format); they
need [[allow]] entries with that reason. The four scan outputs still carry a second driver after
stitching, which suggests that the stitch does not remove the RTL's tie on every output; the
stitch has not been examined yet.

Coverage (lines and branches), LVS, routing, equivalence, crossings and the power grid all
passed. The run ended ``SIGNOFF FAIL`` with these further misses::

    FAIL  gatesim ... fails from seed2 ... completion for tag 071, which is not outstanding
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    FAIL  drc          3 of 5 items passed
            fail rule/M4.S.2: 380 of 'Min. horizontal spacing between M4 : 40nm' ...
            fail rule/M4.W.5: 6 of 'Min. horizontal width of M4 : 44nm' ...

- Gate-level simulation from a random start (seed 2) shows the spurious completion already listed
  among the known weaknesses, on the synthesized and on the final netlist. From all ones and the
  other seeds the runs pass.
- Mutant 18 (the raw literal copy's arrival count) survived. It was caught by ``test=mixed`` on
  commit 6a0cf52, before the top's port-path change moved the bench's timing.
- The M4 spacing and width markers lie in the engine (for example at 231.9, 146.6 um, near its
  pin edge) and were not seen by the router's own check; their cause has not been examined.
- The check ``record`` needs ``runs/signoff.csv``, which only a whole run with ``--record`` writes.
