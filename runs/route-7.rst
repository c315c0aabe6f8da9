route-7: the top's setup miss of route-6 mended in the ECO stage
================================================================

``make all THREADS=8`` at commit 6714167 (RTL of 9b99767, as route-6), on 2026-12-27. Only the
ECO and final stages changed, so both levels are route-6's up to the top's ECO stage: the
engine's DEF, netlist and views came out identical (sha256) to route-6's, and the top's
``6_route`` database too.

Changes since route-6, all in the flow:

- ECO stage, both levels: a level may name a setup target, and hold buffers on paths under it
  are taken out where hold through them keeps ``HOLD_MARGIN`` + 2 ps without their fast-corner
  delay, one buffer of a chain a round, each round routed and extracted (``flow/eco.tcl``). A
  level's ECO settings file (``flow/LEVEL/eco.tcl``) keys that stage alone. The engine has none.
- Top ECO settings (``flow/top/eco.tcl``): target 30 ps; 15 ps of setup in hand in the repair
  rounds, hold repair included; the core clock's output budgets counted 60 ps longer than the
  constraints, for the ECO stage alone.
- Final stage, both levels: the constraints are read again after extraction, so that the port
  budgets' reference register is chosen on the extracted clock, as sign-off chooses it.

The miss on route-6
-------------------

Sign-off's timing of route-6's top missed setup at SS by 5.8 ps on 41 write-data registers
behind ``axi_wr_wready`` (``signoff-15.rst``, ``signoff-16.rst``), flat timing by 3.9 ps, and the
flow's own extraction met by 0.07 ps. Probes of route-6's top on its ECO extraction found:

- The port budget counts from a reference register, the one nearest the mean clock arrival
  (about 740 ps after the clock port at SS: the top's registers are balanced to the engines'
  internal insertion). The input delay takes that register's clock late and the capture
  register's early, with no credit for the clock path that the two share, so the 5% derates
  take about 90 ps of setup at SS (reference 781 ps late against capture 690 ps early on the
  worst path) and about 70 ps of hold at FF from every input path. The capture registers
  themselves sat within -6 to +8 ps of the mean arrival: the "120 ps ahead" of route-6's record
  is this derating, not the tree's skew.
- Every input path therefore needs about 90 ps of data delay at FF for hold and at most about
  300 ps at SS for setup. Hold repair on global routes, much of it inside the setup repair's own
  hold passes, padded the input paths past what the extracted wires need: ``axi_rd_rdata[233]``
  held seven hold buffers, with +54 ps of hold at FF and +8.9 ps of setup at SS, and the read
  data inputs sat at +8.9 to +14 ps of setup. Each picosecond of hold padding at FF costs about
  two of setup at SS.
- The worst path, ``axi_wr_wready`` into ``u_axi_wr.axi_wr_wdata[34]``, ran through the port's
  buffer (a hold buffer that had become it), an OR2, a NAND2 and four buffers, one a hold buffer
  on the late branch, then an AO32; its early branch needed the hold.

Trials
------

Each trial ran the top's ECO stage (route-stage trial: route and ECO) from route-6's databases
in a folder of its own, at six to eight threads. Slacks in ps at SS on the flow's extraction
after the ECO, with the constraints as the stage read them.

.. list-table::
   :header-rows: 1

   * - trial
     - worst
     - ``axi_wr_wready``
     - other ports
   * - route-6's settings
     - +0.07
     - +4.8
     - read data from +8.9, ``axi_wr_awready`` +8.7
   * - hold repair on global routes keeps 20 ps of setup
     - +2.2
     - +5.1
     - read data from +13.3 (the setup repair's own hold passes still padded them)
   * - hold padding taken back (target 30 ps), ECO margin 5 ps
     - +5.8
     - +6.9
     - read data from +30.2, ``axi_wr_awready`` +16.1
   * - as above, ECO margin 15 ps, hold repair keeps 15 ps
     - +10.3
     - +18.1
     - ``axi_wr_awready`` +19.7
   * - as above, and the remaining hold buffers on such paths taken out and repaired again
     - +10.2
     - +17.4
     - 12 buffers moved, no gain: not kept
   * - as above without the last step, at eight threads (commit 7d83118)
     - +10.2
     - +15.7
     - ``axi_wr_awready`` +15.9, read data from +30.1
   * - and output budgets 60 ps longer in the ECO (commit 6714167)
     - +8.0 (with the longer budgets)
     - not probed
     - flat timing passes, +6.5
   * - and the constraints read again after the ECO's first extraction, four or eight rounds,
       with or without all gains
     - -5.2
     - not probed
     - the rounds stopped on the loader's write data into bank 7's context memory: not kept

At commit 7d83118 sign-off's timing of the top (``signoff run signoff/zdec_top.toml --only
slack,electrical -j 8``, 60 min) met setup at SS by +4.3 ps (``axi_wr_wready`` into
``u_axi_wr.w_skid_valid``) and hold by +8.5 ps, and electrical passed 13 of 13; slack failed only
on the pending row, under which nothing failed any more. Flat timing of the same layout missed
by 12.8 ps on five output ports (``axi_wr_awaddr[38]``, ``axi_wr_wdata[218]`` and ``[220]`` the
worst). The flow's timing credits an output path with the clock path that its register shares
with the port budget's reference register, 95 ps for ``axi_wr_awaddr[38]``, which it showed at
+48.5 ps; flat timing's reference register, chosen among both levels' registers, shares less
with it (27 ps). The longer output budgets in the ECO stage mend that for any reference
register. The final stage's report on the layout of commit 6714167, with the constraints read
on placement estimates, read -15.5 ps: its reference register's extracted clock came 17 ps
after that of sign-off's choice. It now reads them after extraction.

Stages of the top
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS (ps)
     - hold (ps)
   * - clock tree
     - +0.1 / 0
     - +6.3
   * - global route, after repair (estimate)
     - -81.8 / -9,374
     - +10.0
   * - routed, extracted, before the ECO
     - -39.2 / -3,830
     - +8.0
   * - hold padding taken back: 555 hold buffers in three rounds (output budgets 60 ps longer)
     - -74.0 / -1,223
     - -0.5
   * - after the ECO rounds (output budgets 60 ps longer)
     - +8.0 / 0
     - +8.7
   * - final report, constraints read after extraction
     - +4.2 / 0
     - +7.4

The top holds 9,906 hold buffers, against 10,336 on route-6. Both levels: 0 router markers,
0 unrouted nets, 0 wiring and supply faults (``6_final_checks``); floorplan check passes.

Own checks on route-7
---------------------

- ``make flat-timing``: passes. SS func setup +6.5 ps, hold +10.6 ps; SS shift +493.3 ps; FF func
  setup +198.9 ps, hold +8.7 ps; FF shift hold +8.7 ps.
- Flow gate (``flow/check_flow.py``): 0 failed; the two unconstrained-endpoint rows stay pending.
- ``make equiv-top``: EQUIVALENT. The engine's netlist is route-6's.
- ``make scan-shift`` and ``scan-shift-negative``: every chain of both levels shifts, and the cut
  chain fails.
- ``make ir-split``: engine 0.61% and 0.62% (over its 0.5% share, pending as before), top 1.30%
  and 1.48%. ``make ir-points``: 1.67% on VDD, 2.01% on VSS.
- SLVT share 0% at both levels.

Sign-off on route-7
-------------------

``signoff run signoff/zdec_top.toml --only slack,electrical -D build=build -j 8 --out
build/signoff_slack`` on route-7's top at commit 6714167 (sign-off version 1.6d, 69 min, beside
the layout group below): electrical passes 13 of 13, and slack passes 36 of its 37 items. The
one that fails is the pending row of route-6's miss, under which nothing fails any more
("remove the row"); the row is removed. Lines::

    PASS  electrical   13 of 13 items passed, 4140 s
    FAIL  slack        36 of 37 items passed, 4143 s
            fail pending/setup/func/SS: nothing fails under the pending row zdec_top:slack:setup/func/SS: remove the row
    figures: period_ns=0.833 setup_slack_ns=0.00383 hold_slack_ns=0.008475

The worst path of each session (``setup.rpt`` and ``hold.rpt``), in ns::

    session     setup     worst setup path                                     hold
    func/SS    +0.0038    axi_wr_wready -> u_axi_wr.w_skid_valid               +0.0124
    func/FF    +0.1981                                                         +0.0085
    shift/SS   +0.6434                                                         +0.0124
    shift/FF   +2.3075                                                         +0.0085

In func/SS the next worst are ``rst_n`` into its synchronizer (+4.9 ps) and further
``axi_wr_wready`` ends (+4.6 ps). Sign-off's reference register there is
``u_axi_wr.g_engine[2].u_pack.word_data[242]`` (clock 796 ps late at SS).

``signoff run signoff/zdec_top.toml --only drc,lvs,routing -D build=build -j 8 --out
build/signoff_layout``, started beside it: lvs passes 7 of 7 (2,236 s) and routing 6 of 6
(7,532 s). Its drc check had not ended when this record was written; it is open for route-7's
top.

The engine's whole sign-off run on route-7 passes (``signoff-17.rst``). Not run on route-7: a
whole sign-off run of the top.
