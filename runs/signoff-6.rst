signoff-6: the engine's whole sign-off run on route-5
=====================================================

``signoff run signoff/zdec_engine.toml -j 12 --record`` on route-5's engine (RTL 06ace08, flow of
c6c169e) with the configuration and bench of 015f30f (the bench with the ``rates`` run), in the
clone that built route-5. It took 75 minutes. As in signoff-4 the clone lay outside the project's
usual parent folder, so the lock check had nothing to compare with (N/A).

The verdict is ``SIGNOFF OPEN zdec_engine (not signed off): 25 passed; open: drc``::

    PASS  structure    7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
            all: 93.333 % (at least 85), 28 of 30 caught; control: 85 % (at least 70), 17 of 20
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.017684 ns, u_sequences.u_codes.read_index to u_sequences.u_values.first_length[16]
    PASS  gatesim      24 of 24 items passed
    OPEN  drc          3 of 5 items passed
            fail rule/M4.S.2: 438 of 'Min. horizontal spacing between M4 : 40nm'; stock blocks have none
            fail rule/M4.W.5: 4 of 'Min. horizontal width of M4 : 44nm'; stock blocks have none
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.23943 % (at most 0.5); drop/VSS: 0.21086 %
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed

Figures: 19.807 decoded bytes a cycle, 7 match-read and 262 table-fill cycles, 16,843 um2 of
cells, 145.6 mW, setup +17.7 ps and hold +7.3 ps.

Against signoff-4 (route-4), the port buffers are all in place, so electrical passes, and the
new bench run catches two more mutants of each draw. DRC is the one open check. Its markers lie
in vertical lines at the fakeram macros' pin edges (x of 231.9, 97.3, 43.8, 188.5, 33.8 and 178.5
um, each the pin edge of a macro in either orientation), where the router's M4 wires meet the
abstracts' M4 pins.

Not run: the deck on the other 496 windows.
