signoff-10: bench, coverage and mutants on the new directed set
===============================================================

``signoff run signoff/zdec_engine.toml --only lock,design,bench,coverage,mutants -j 4``, and the
same for ``signoff/zdec_top.toml``, on commit 798fa4c (RTL 06ace08), whose directed set adds four
records decided by their sequences header, each followed by two 8 KB RLE blocks on engine 0. These
are the checks that CI runs. Both ran beside signoff-9 at low priority.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines, branches
     - mutants (all, control)
     - survivors
   * - zdec_engine
     - 15 of 15
     - 97.9%, 97.0%
     - 28 of 30, 17 of 20
     - 10, 30, 96, 103, 105
   * - zdec_top
     - 16 of 16
     - 98.2%, 97.1%
     - 30 of 30, 15 of 20
     - 91, 92, 93, 99, 108

Every line reads PASS, and the verdicts are PARTIAL, as the runs left out the other checks. The
mutant draws are those of signoff-6 and signoff-9, with the same survivors.

The new records were written for engine mutant 105 (``rtl/zdec_hdr_parse.sv``, the status
condition that clears a decided record's literal command). A copy of the RTL in which a decided
record keeps its literal mode, count and segment counts fails the new directed run twice (tags 04e
and 054, 16 of 64 bytes wrong), since the record's end frees literal-buffer rows that a later block
then overwrites before the executor reads them. The command's own mutant 105 keeps the 14-bit
count alone, and its directed run passes in 52,510 cycles, exactly as the design does. It remains
a survivor, and the specification's known weaknesses say so.

Not run here: gate simulation of the new directed run (it runs at the next whole run of each
level) and the other checks.
