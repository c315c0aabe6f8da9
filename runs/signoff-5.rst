signoff-5: the top's whole sign-off run on route-4
==================================================

``signoff run signoff/zdec_top.toml -j 8 --record`` on route-4's top (RTL 06ace08, flow of
0b3f508), with the engine's views of the same layout and its whole run signoff-4 (OPEN) beside it.
The configuration and bench were those of 8fef93e, with the pending rows of 8213bba. The run
started at 17:07 and was stopped at 19:53, after 2 hours 46 minutes, with two of its six timing
sessions done (shift mode at SS and TT). At that rate it could not have ended within the working
session, so the machine went to the engine's whole run on route-5's layout (signoff-6). Its lines
up to the stop::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  placement    4 of 4 items passed

- Structure passes with the scan outputs single-driven, and the gate simulation passes from every
  start state with the bench that holds assertions off until the power-on reset has acted.
- The top's timing takes one session of 5 to 17 GB and 20 to 40 minutes for each corner and mode,
  and the machine's memory lets only two run at once. For about two hours two runs of our own
  (``--only`` checks of route-5) shared the memory with it. The checks after timing (electrical,
  drop, DRC, LVS, routing) had not started when the run was stopped.
- Expected misses, listed before the run in ``signoff/pending``: ``axi_wr_wready`` without a port
  buffer, the workload's 2.476 against 2.5 (throughput over engine width), the engine run's OPEN
  verdict, route-4's setup on the write master's port paths (-14.0 ps on the flow's own
  extraction) and DRC at the fakeram pin edges.

Before the whole run, a run of ``--only electrical,slack,clocks`` on the same layout was stopped
after two hours, in its last timing session, to free the machine.
