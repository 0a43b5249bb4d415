Run 25: steps with a list rebuild, two attempts in the model
============================================================

An allocation step whose pick finds the candidate lists incomplete and out of candidates, or picks a line whose
kind is used up while a list is incomplete, rebuilds both lists from the counters. The Windowpane-RA
specification derives at most about 7,800 cycles for such a step (section Step time), and the bench measured
6,293 to 6,761 cycles in cases ``full_list`` (step 13), ``refill_full_lists`` (step 18) and ``workload`` (step 20),
against the statement of work's 1,100. Steps without a rebuild take at most 1,070. The ranking by 17 maxima of
design review finding S2 was the first attempt: it removed the refill pass, not the rebuild. Finding R1 requires
that a full list is rebuilt from the counters when it runs out of candidates, so the rebuild cannot simply go.
Any rebuild in a step reads the 1,024 row counter words at least once, and a column step's own work is 1,089
cycles, so the rebuild must be avoided or made ahead of the step.

This run tried two more ways, in the reference model only. No RTL, flow script or rule of the model changed, and
no bench or flow ran. The attempts are subclasses of the model's ``Analysis`` in ``runs/25_step_attempts.py``.
Every region goes through the model's own ingress (``Chip.send`` into the codeword table), ECC rule and analysis,
with its checks at every pick (the pick against the best listed line, the counters against a recount of the
table) and a check of every verdict against the residuals.

Maps
----

We used the 26 case files of tests/cases (27 regions, of which ``table_overflow`` overflows) and 3,000 regions
made by the script with seed 25. Of these, 373 overflow the table and 2,627 are analysed.

.. list-table::
   :header-rows: 1

   * - family
     - content
     - analysed
   * - random
     - 60 to 600 fails over the region
     - 660
   * - band
     - 200 to 1,400 fails in 64 to 512 rows
     - 430
   * - pairs
     - 1 to 6 shorted bit-line pairs over 40 to 400 rows, up to 200 random fails
     - 364
   * - row_only
     - 1 to 24 rows with four-fail codewords, pairs and random fails
     - 180
   * - both_lists_over
     - pairs over 260 to 600 rows, 9 to 16 rows with two-fail codewords in 10 to 16 codewords, stragglers
     - 281
   * - early_exhaust
     - 272 to 320 rows whose codewords share one column in each of two codewords, so that two column spares
       empty both lists
     - 118
   * - early_higher_count
     - 260 to 320 rows that one shared column lowers by one, and 20 to 120 rows with a count of 2 beyond them
     - 114
   * - mixed
     - random fails, pairs, row-only rows, isolated two-fail codewords and wide rows together
     - 480

Today's rules
-------------

The model's rules rebuild inside a step in 343 of the 2,627 regions, all of them in the families that put more
than 256 candidates in both lists (both_lists_over 189, early_exhaust 74, mixed 80). None of the 1,634 random,
band, pair and row-only regions needs one. Of the 343 steps, 268 picked a line of a used-up kind (step 17 or
later) and 75 found no candidate, as early as step 3. Another 330 rebuilds come right before a verdict, with no
step after them.

Attempt 2: lists of the best lines and a record of the rest
------------------------------------------------------------

**Rule.** A build lists the rows with the row-only mark first, then the lines with the highest multi-fail counts, in
pass order within a count, up to 256 per kind. The counts of the unlisted lines are kept exactly in a histogram per
kind (counts 1 to 16, and 17 or more for columns). At each pick, the highest non-empty bin of each kind, with
must-repair taken from the spares left, bounds every unlisted line. A rebuild is made only when that bound ranks
above the best candidate's must-repair flag and count, or when there is no candidate and a histogram is not empty.
Equal counts keep the listed pick. With no candidate and empty histograms the verdict is repairable at once. A pick
of a used-up kind is then always must-repair, because an unlisted must-repair line of the other kind would have
forced a rebuild first, so the rebuild for a used-up kind goes away. The script asserts this, and the histogram
against a recount, at every pick of every region.

**Hardware.** The first build pass reads every counter word and counts the candidates into the bins, with marked
rows apart. A scan of the 33 bins then gives the lowest listed count and how many lines of it fit. The second pass
lists the rows above that count and the first ones at it, and a column pass of its own over the 448 column words
does the same beside it and writes a listed bit for each lane into bits [63:60] of both column macros (four lanes in
the multi-fail word, the fifth in the single-fail word). Lines are subtracted from the bins as they are listed, so
the bins then count the unlisted lines. The counter-update unit has each lane's old and new count and its list tag
or listed bit at the write of every read-modify-write, so it moves an unlisted line between two bins at most once
every two cycles per pair. The registers are 16 bins of 13 bits and 17 of 12 bits (412 flip-flops), with an
incrementer and a decrementer, a priority encoder per kind and one comparison in the pick. A rebuild still takes the
two passes of today's build.

**Figure.** 328 steps rebuild inside the step in 328 regions: 145 with no candidate, 120 with an unlisted line of a
higher count, and 63 with unlisted lines that turned must-repair. The earliest is step 2 and the median step 4 (step
25 today). Only one rebuild comes before a verdict. A variant that rebuilds only for no candidate or must-repair,
ignoring counts, has 213 such steps, the earliest at step 3. In the cases ``full_list`` rebuilds at step 14 and
``workload`` at step 20, where its 3 unlisted rows turn must-repair with the sixteenth column spare.
``refill_full_lists`` no longer rebuilds. As a side result, 141 regions that today's rules call unrepairable become
repairable and none goes the other way, 79 repairable regions use fewer spares and none uses more, and the picks
that are not the region's best line fall from 12,131 to 2,073.

**Cause.** The histogram tells exactly whether an unlisted line may rank above the pick, but not where that line is,
so a needed rebuild still reads every counter word twice. Needs remain in three situations:

- The listed candidates die while unlisted ones still count. Both lists must then hold over 256 candidates. A
  column spare changes only the 136 columns of its codeword and a row spare at most 32 columns, so the 256 listed
  columns can run out at step 3, after two column steps, at the earliest.
- The last spare of one kind makes every unlisted line of the other kind with a count of 1 must-repair
  (``workload`` step 20).
- With the count in the rule, one column step lowers all 256 listed rows below an unlisted row (step 2).

The worst case that the specification would derive is unchanged, about 7,800 cycles, because the rebuild is
today's two passes and a scan of 33 bins.

Attempt 3: the rebuild run ahead in free counter cycles
--------------------------------------------------------

**Rule.** Today's rules and lists. While a list is incomplete, a background engine makes the rebuild's counter
accesses in the cycles that the counter-update unit leaves free on each pair, and corrects what it has read from the
counter writes that it snoops. The step that needs the rebuild waits only for what is left, swaps in the new lists
and runs the passes that set the maxima.

**Hardware.** A counter pair is busy for two cycles of each read-modify-write (section Counter updates). The script
takes a row step to leave 361 row-counter cycles free (363 less the spared row's clear) and a column step 1,089 less
two per row update, from each step's ``changes`` and ``updates``. The work is 1,024 reads and 1,024
read-modify-writes of the row counter words, 3,072 cycles at one access a cycle, or 6,152 at the rate of today's
passes, and 448 column words on the other pair. The new lists must be written while the old ones serve the steps,
which needs a second pair of 256x32 list macros, two more than the statement of work's ten, or about 16 Kbit of
flip-flops. The second pass also writes each row's list tag into its counter word, where the old tag serves the old
list until the swap. Every bit of a row lane is in use (mark, tag and two counts), so those 1,024 read-modify-writes
cannot run ahead. A line's must-repair flag, which sets its place in a list, changes at each commit of the other
kind, and no snooped count write shows that.

**Figure.** With the counter words as they are, the threshold reads and the second pass stay in the step, and every
step with a rebuild takes at least 6 + 3,072 + 1 + 283 + 363 = 3,725 cycles. None of the 343 meets the limit. If a
second list and tag field existed, the passes at one access a cycle would be hidden in 328 of the 343 steps and 317
would end within 1,100 cycles. The other 11 hidden steps pick a column after the rebuild and take 1,089 + 283 =
1,372 cycles, and the 15 steps whose passes are not hidden all miss. At the rate of today's passes 296 would be
hidden and 292 would meet. The rebuilds for a used-up kind had 12,298 free row-counter cycles or more before them,
but those with no candidate had as few as 1,018, at step 3. On the earlier rebuilds of attempt 2 the passes would be
hidden in only 119 of 328 steps.

**Cause.** The first cause is storage, since the chip has no place for a second list or a second tag. The second is
time. Lists that run out at step 3 follow two column steps that emptied 254 listed columns. A column is emptied when
the entries holding it drop below two failing bits, and within one codeword each entry lies in a row of its own, so
each emptied column costs a row update. The two steps then leave at most 2 x 1,089 - 2 x 254 = 1,670 free
row-counter cycles. The passes then wait at least 1,402 cycles, and the step takes at least 1,402 + 283 + 363 =
2,048 cycles (2,700 in early_exhaust/1998, with 1,018 free).

Figures
-------

Lines of the script's report::

    today's rules, generated
      steps with a rebuild: 343; by cause: kind used up 268, no candidate 75
      step of the rebuild, least / median / most: 3 / 25 / 32
      rebuilds before a verdict, with no step after them: 330
    attempt 2, best lines and unlisted histogram, generated
      step of the rebuild, least / median / most: 2 / 4 / 32
      rebuilds before a verdict, with no step after them: 1
    attempt 3, counter passes ahead of today's rebuilds, generated
        kind used up: least 12,298 (both_lists_over/939 step 24)
        no candidate: least 1,018 (early_exhaust/1998 step 3)

.. list-table::
   :header-rows: 1

   * - figure
     - today's rules
     - attempt 2
     - attempt 3
   * - steps with a rebuild in the bench cases
     - 3 (``full_list`` 13, ``refill_full_lists`` 18, ``workload`` 20)
     - 2 (``full_list`` 14, ``workload`` 20)
     - 3, as today
   * - generated regions with a rebuild inside a step
     - 343 of 2,627
     - 328 (213 without the count trigger)
     - 343
   * - causes
     - kind used up 268, no candidate 75
     - no candidate 145, higher count 120, must-repair 63
     - as today
   * - earliest step with a rebuild
     - 3
     - 2 (3 without the count trigger)
     - 3
   * - rebuilds right before a verdict
     - 330
     - 1
     - 330
   * - steps with a rebuild within 1,100 cycles
     - 0
     - 0
     - 0; 317 of 343 with a second list and tag field
   * - worst step to derive
     - about 7,800
     - about 7,800
     - 3,725 or more; 2,048 or more at step 3 with a second list and tag field

Neither attempt meets 1,100 cycles in every step. Attempt 2 removes the rebuilds of a used-up kind and before a
verdict and gives better verdicts, but rebuilds still come with lists that run out after two column steps, so
the worst step is unchanged. Attempt 3 would hide most of today's late rebuilds, but it needs list and tag storage
that the chip does not have, and at step 3 it has too few free cycles even with that storage. With the ranking of
design review S2, these are three attempts at the limit for steps with a rebuild, and the miss stays open at the
bench's 6,293 to 6,761 cycles.

Not tried
---------

- Collecting the unlisted rows in a column step's sweep, which reads every table entry. After the last column
  spare every remaining row is must-repair and at most 16 can be spared, so a small buffer would do, but only for
  that situation and only in a column step.
- Two column addresses in each column list word, which would double the column list.
- Contention is not modelled. The free cycles use the step budgets of 363 and 1,089 cycles, not the bench's
  lengths, so they are upper bounds. The snooping and the bin scan are estimates, not designs.

Command
-------

``python3 runs/25_step_attempts.py`` from the repository root (``--regions 3000 --seed 25 --jobs 4`` by default)
took 3 minutes 44 seconds on four processes.
