route-5: the ECO stage and extracted final timing
=================================================

``make views`` with eight threads in a clean clone of commit c6c169e (RTL of 06ace08). Three
changes since route-4:

- The final stage timed the routed design on placement estimates, because extracted parasitics
  reach the timer only through ``write_spef`` and ``read_spef``. Route-4's "routed and extracted"
  figures were therefore estimates. The final stage now reads its own SPEF back.
- Setup repair after the clock tree rebuilds logic and took the buffers of three engine inputs
  (``fill_data[6]``, ``[89]``, ``[93]``) and of the top's ``axi_wr_wready`` with it. Each repair
  stage now puts a buffer back on an input left without one (14 engine inputs after the tree
  here, one top input after global route), and the ECO stage keeps every port buffer.
- A new stage, ``6_eco``, repairs the routed database on extracted parasitics before fill. Each
  round repairs setup, and hold only at ends under 8 ps, routes the changed nets, extracts again
  and is taken back if it lost. Setup aims at 5 ps.

Trials on route-4's databases came first. The engine needed nothing (+10.4 ps setup and +10.2 ps
hold on its own extraction). At the top, a hold margin of 10 ps at the ECO stage added 1,248 hold
buffers where hold already stood at 9 ps, and the buffer put back on ``axi_wr_wready`` at that
stage alone cost the write-data enable tree 40 ps, so the ECO left the top at -27 ps. Hold now
only mends ends under its margin, and port buffers are put back right after the repair that
removed them, where later repair can size them.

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
     - +1.7 / 0
     - -
   * - clock tree
     - +4.3 / 0
     - +10.1
     - +1.9 / 0
     - +9.5
   * - global route, after repair (estimate)
     - +2.0 / 0
     - +10.2
     - -57.6 / -7,192
     - +10.0
   * - routed, extracted, before the ECO
     - +12.4 / 0
     - +4.8
     - -20.5 / -138
     - +4.8
   * - after the ECO (two rounds at the top, one at the engine)
     - +12.4 / 0
     - +9.0
     - +6.0 / 0
     - +8.2

Route-4 on its own extraction, for comparison: engine +10.4 ps and hold +10.2 ps, top -14.0 ps
(TNS -0.43 ns) and hold +9.1 ps.

The engine's hold before the ECO was set by its SRAM data inputs (``write_of[5]`` into the
``g_bank[1].u_of`` table at 4.8 ps), which one hold buffer mended. At the top the ECO's first
round added 22 repeaters and five hold buffers and took the write master's port paths from
-20.5 to +5.2 ps; the second gained another 0.8 ps. The ECO's own reading still counts 28 pins at
or over a slew or capacitance limit at the top.

Both levels routed with 0 router markers, 0 unrouted nets and 0 wiring faults. The top's global
route still starts with a large overflow in the crossbar channels (878 tracks at the end), which
the detailed router clears. Cell area: engine 40,476 um2 (68 %), top 311,477 um2 (63 %). The
whole flow, synthesis to views, took 34 minutes.

Checks on this layout
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flow gate (``flow/check_flow.py``)
     - 0 failed; the top's six unread inputs stay listed as unconstrained endpoints
   * - equivalence of both routed netlists
     - both EQUIVALENT (about 1 minute each)
   * - scan shift, and the cut-chain run
     - 4 engine and 18 top chains pass; the cut chain fails as it must
   * - flat timing, SS and FF, func and shift
     - 0 failed: setup +6.0 ps at SS func, hold +3.7 ps at FF
   * - floorplan check, SLVT share
     - pass; SLVT 0 % at both levels
   * - IR split (``make ir-split``)
     - fail: engine 0.64 % (VDD) and 0.57 % (VSS) against 0.5 %; top 1.39 % and 1.46 %;
       sums 2.03 % and 2.04 % against 2.5 %
   * - sign-off, engine, ``--only electrical,slack,structure,clocks``
     - structure, slack (36 of 36) pass; every port has its buffer, so electrical's only
       failing item was the now stale pending row for the port buffers, which is removed

Flat hold at FF (+3.7 ps) is 4.5 ps under the top's own +8.2 ps, the difference that the hold
margin is kept for.

A run of sign-off's slack check alone on this top (``--only slack``) had finished two of its six
timing sessions when this record was written, and could not end within the working session.
Its reports for those two read, with no verdict from the check itself:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +42.9 (``rst_n`` to the core reset synchronizer)
     - +25.8
   * - func, FF
     - +377.1
     - +4.2

At SS the engines' clock pins meet the engine view's minimum period with 12.4 ps to spare (route-2
missed it by 44 ps). Shift mode and the typical corner were not reached.

Correction: the setup figures in that table are the first path of each report, not the worst over
all path groups. Sign-off's own items on this layout (``signoff-12.rst``) give func/SS setup
+3.0 ps (a bank memory's read data into the top's return register, an estimate) and func/FF
+187.4 ps.
