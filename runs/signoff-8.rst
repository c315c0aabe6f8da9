signoff-8: the top's whole sign-off run on route-5
==================================================

``signoff run signoff/zdec_top.toml -j 12 --record`` on route-5's top (RTL 06ace08, flow of
c6c169e, GDS of 29c6436 with the memories as black boxes), with the engine's views of the same
layout, in the clone that built route-5. The configuration, bench and pending rows were those of
1d4d287. The run started at 01:12.

A first attempt with ``-j 8``, started at 23:38 on the same inputs, was ended by the kernel's
out-of-memory killer after about 70 minutes, in its first timing session: sign-off's own process
held 32.7 GB and the timing session about 10 GB of the machine's 47 GB. The run above had 48 GB of
swap added on the build disk, and its own process reached 47 GB. The same killer had ended
timing sessions of 16 to 17 GB in the earlier top runs.

Lines so far::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256
            note: traced to their pins, and not checked inside: zdec_engine
    PASS  grid         7 of 7 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row zdec_top:drc: remove the row
            note: the deck ran on 1012 of the die's 5056 windows; --seed draws others
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed

DRC
---

The deck found no marker outside the 16 rules that stock blocks also break, on 1,012 of the top's
5,056 windows. The check fails only on its pending row, which was written before any DRC run of
the top had finished and which this run made stale. The row is removed. The other 4,044 windows
were not run.

Timing and the stop
-------------------

The top's timing runs one session of 19 to 28 minutes for each mode and corner, one at a time. Four
had ended when the working session had to stop, and the run was stopped with it at 05:10, in its
drop check, after power had passed (4 of 4 items; the notes say that the activity leaves out
glitch power and that the banks' and engines' power is what their views state, so power and drop
are estimates). The worst paths of the ended sessions, from their reports (in ns; the slack check
gives its verdict only over all six)::

    session     setup    worst setup path                          hold     engine clock pins
    shift/FF    4.8288   u_reg_port.request_addr[7] -> u_reg       0.0042   min period met by 4.41
    shift/TT    4.7631   u_reg_port.request_addr[7] -> u_reg       0.0129   min period met by 4.33
    func/FF     0.3771   rst_n -> u_core_reset.u_sync.stage1       0.0042   min period met by 0.242
    func/SS     0.0429   rst_n -> u_core_reset.u_sync.stage1       0.0258   min period met by 0.0124

Slew and capacitance were within their limits in all four (worst slew slack 124 ps at SS, on a
content bank's clock pin). The hold figure at FF, +4.2 ps on ``axi_rd_rdata[59]``, is the
smallest margin. Not run: func/TT and shift/SS, and the checks after them (drop, electrical,
clocks, sdc, constrained, exceptions, levels, goals, record). The run needs about five
hours on this machine and must start at the beginning of a working session.

Correction
----------

The setup column above is the first path of each session's ``setup.rpt``, not the worst path over
all path groups. On the same layout sign-off's own items (``signoff-12.rst``) give func/SS setup
+3.0 ps (a dictionary bank's memory read data into the top's return register, an estimate since
the memory's timing view is typical only), func/TT +126.4 ps, func/FF +187.4 ps and shift setup
1.73 to 2.92 ns. The hold figures above are right.
