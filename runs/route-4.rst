route-4: both levels from a clean checkout after RTL freeze
============================================================

``make ci-flow`` with six to eight threads in a clean checkout of commit 0b3f508: the frozen RTL of
06ace08, the engine flow of route-3 (table pairs turned over, one clock net for the eight tables,
stitch without stray tie buffers, spare cells) and the tightened grids (engine M5 every 1.8 um, top
M5 every 2.7 um and M8/M9 2.0 um straps every 6.0 um). Both levels reached GDS and their views.
The first attempt stopped in the early sign-off step when the machine's disk filled; the rerun
took the stages from their saved databases.

.. list-table::
   :header-rows: 1

   * - stage
     - engine WNS / TNS (ps)
     - engine hold (ps)
     - top WNS / TNS (ps)
     - top hold (ps)
   * - placement
     - -9.2 / -16.8
     - -
     - +44.8 / 0
     - -
   * - clock tree
     - +4.3 / 0
     - +10.1
     - +4.6 / 0
     - +10.0
   * - global route, after repair
     - +2.3 / 0
     - +10.0
     - -15.1 / -67
     - +10.3
   * - routed and extracted
     - -14.5 / -37
     - +10.1
     - -13.1 / -691
     - +9.0

Both levels routed with 0 router markers, 0 unrouted nets and 0 wiring faults, and both routed
netlists were proven equivalent to the RTL. Synthesis gave 97,637 engine cells and 82,035 top
cells. The flow's gate passed with the three setup and port rows listed as pending.

The engine's worst path after routing is an input port path::

    Startpoint: job_tables[19] (input port clocked by clk)
    Endpoint:   job_tables_q[19]$_DFF_P_

About a third of the input port registers are drawn more than 20 um from their pins by the
placer. The top's worst path runs inside the write master::

    Startpoint: u_axi_wr.g_engine[0].u_pack.aw_valid$_DFFE_PP_
    Endpoint:   u_axi_wr.axi_wr_awaddr[38]$_DFFE_PP_
    slack (VIOLATED)  -13.12

The top's TNS after routing is ten times that of the control run with the old top grid (-46 ps),
nearly all on the ``axi_wr_awaddr`` bits, while WNS is the same. With one run of each it is not
known whether the denser M8/M9 mesh or run-to-run spread caused it. Global routing of the top
still starts with a large overflow in the crossbar channels (230,696 tracks on the first routes,
352 at the end), which the detailed router clears.

Not run on this layout: a whole sign-off run of either level, sign-off's drop check, and DRC.
