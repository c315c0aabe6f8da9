drc-review-1: the engine's DRC on six more draws of windows
===========================================================

Question: the sign-off DRC check of the engine runs the kit's deck on 125 of the die's 621 windows
(signoff-7, seed 0), and 496 windows had never been checked. Do other windows hold markers beyond
the stock rules?

Runs: ``signoff run signoff/zdec_engine.toml --only drc --seed S -j 6 --out build/signoff/engine-drc-sS``
for S = 1 to 6, on route-5's engine GDS rebuilt from the committed files (``signoff-12.rst``),
sign-off version 1.6d, 2026-12-25/26, beside the top's whole run. Each draw checks 125 windows;
the draw favours windows that hold more wires.

Results::

    seed   verdict   seconds   markers in the stock rules (not judged)
    1      PASS      778       99,655
    2      PASS      829       98,380
    3      PASS      919       100,437
    4      PASS      906       97,614
    5      PASS      1,117     98,374
    6      PASS      1,041     102,004

Every draw passed: no marker beyond the 13 rules that stock blocks break too. The memories are
black boxes in this GDS (their LEF pins only), as in every run.

Coverage: ``scripts/drc_windows.py`` names each window cut by the box of its short shapes and
counts 125 distinct windows in each draw and 360 distinct windows over the six (seen to stop on a
folder with no window cut). Seed 0's draw (signoff-7) was not kept, so its overlap with these is
not known: between 360 and 485 of the 621 windows have been checked, and at least 136 never
were. Draws 7 and 8 were not run, to leave the cores to the top's run.
