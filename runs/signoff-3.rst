signoff-3: the top's whole sign-off run
=======================================

``signoff run signoff/zdec_top.toml -j 6 --record`` on route-2's routed top (RTL of 68f3fa3) with
the engine's views and its whole run signoff-2 beside it, on the same engine GDS and RTL. The
configuration was that of commit 0de7da1 (the top's ``[[allow]]`` and ``[[crossing]]`` entries
and the assumed bumps). A first attempt stopped after an hour when the machine's disk filled, and
its drc, routing and LVS checks ended in errors for that reason. It showed the unlisted crossings
and the constant and unread ports, which 0de7da1 and the commit before it list with their reasons.
The second attempt was still running when this record was written. Its lines so far::

    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    FAIL  structure    6 of 7 items passed
            fail drivers: 2 nets with drivers that can fight ...: scan_out[16], scan_out[17]
    PASS  bench        13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  gatesim      0 of 18 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
            zdec_huf_fetch.sv:150: Assertion failed in zdec_tb.dut.u_u_engine3...
    PASS  mutants      2 of 2 items passed
    PASS  crossings    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    FAIL  slack        34 of 36 items passed
            fail setup/func/SS: -0.006289 ns, axi_rd_rdata[23] to u_axi_rd.r_data[23]; 23 of 56606 endpoints
            fail min_period/func/SS: -0.04424 ns, u_engine0/clk; 4 of 4 endpoints
    PASS  corners      11 of 11 items passed
    PASS  placement    4 of 4 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 18.243 % (at most 2), 128 mV at u_engine2 (651.888, 174.789)
            fail drop/VSS: 12.68 % (at most 2), 88.8 mV at u_engine2 (651.888, 174.405)

- The two scan outputs' second drivers are the stitch fault that route-3 fixed. On route-4's top,
  ``--only structure,crossings`` passes both checks (7 of 7 items each).
- The gate simulation fails from every random start and from all ones because the RTL engines'
  assertions fire before the engines' delayed reset arrives, in the bench of 68f3fa3. The bench
  of c671678 holds assertions off until the power-on reset has acted. On route-4's top, with that
  bench, ``--only gatesim`` passes all 22 items (every run on the synthesized and the final
  netlist, from three random starts and from all ones).
- The crossings of the first attempt: the register port's handshake (two synchronizers), its held
  request and read-data buses, and the scan inputs, which are asynchronous in functional mode.

- Setup misses by 6.3 ps on read-data input paths (route-2's layout), as flow and flat timing
  showed. The engines' clock pins fail their minimum period by 44 ps: the engine view's clock arc
  asks for more than 0.833 ns, which is open and not analysed.
- The drop, fed at the assumed bumps of the old grid (1.6 um M8/M9 straps every 20 um), reads 18.2%
  and 12.7% at an engine, far above the 2% share. route-4's mesh (2.0 um straps every 6 um) read
  1.47% by our own estimate; sign-off's drop on it has not been run.

The checks that had not ended when this record was written (power figures, routing, DRC and LVS
at the top) are not reported here. No whole top run has been made on
route-4's layout.
