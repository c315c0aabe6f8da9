signoff-4: the engine's whole sign-off run on route-4
=====================================================

``signoff run signoff/zdec_engine.toml -j 10 --record`` on route-4's engine (RTL 06ace08, flow of
0b3f508) with the configuration and bench of 8fef93e, from a clean clone whose build held route-4's
results. It took 96 minutes. The clone lay outside the project's usual parent folder, so the lock
check had nothing to compare with (N/A); the limits files are those of the lock.

The verdict is ``SIGNOFF OPEN zdec_engine (not signed off): 24 passed; open: drc, electrical``::

    PASS  structure    7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between:
            fill_data[6], fill_data[89], fill_data[93]
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.016247 ns, u_hdr_parse.seg_round[2] to u_hdr_parse.lit_span[13]
            hold/func/FF: 0.008328 ns, rec_data[15] to rec_data_q[15]
    PASS  mutants      2 of 2 items passed
            all: 86.667 % (at least 85), 26 of 30 caught; control: 80 % (at least 70), 16 of 20
    PASS  gatesim      22 of 22 items passed
    OPEN  drc          3 of 5 items passed
            fail rule/M4.S.2: 438 of 'Min. horizontal spacing between M4 : 40nm'; stock blocks have none
            fail rule/M4.W.5: 4 of 'Min. horizontal width of M4 : 44nm'; stock blocks have none
            note: the deck ran on 125 of the die's 621 windows
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.23943 % (at most 0.5), 1.68 mV; drop/VSS: 0.21086 %, 1.48 mV
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed

Figures: 19.807 decoded bytes a cycle in the workload run, 7 match-read and 262 table-fill
cycles, 97,615 synthesized cells, 16,782 um2 of cells, 145.5 mW, setup +16.2 ps and hold +8.3 ps.

- Setup passes at every corner and mode. The flow's own report had read -14.5 ps for the same
  layout because its final stage timed placement estimates: extracted parasitics reach the timer
  only through ``write_spef`` and ``read_spef``. On its own extraction the layout reads +10.4 ps,
  6 ps under sign-off. The final stage now reads its SPEF back (c6c169e and the commits before).
- The three bare ports are the inputs whose buffers the setup repair after the clock tree took
  out with the logic it rebuilt. Each repair stage now puts a buffer back on such an input.
- The drop passes at 0.24 %, where our own IR split estimated 0.58 % for the same layout with the
  flow's slow-corner power of 216 mW. Our own estimate is kept as the IR split's check.
- The two DRC rules are the fakeram pin-edge markers listed since signoff-1.
- Eight mutants survive (four of each draw); they are listed in the run's notes and need better
  tests.

Not run in this record: the deck on the other 496 windows.
