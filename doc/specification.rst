Windowpane-RA specification
===========================

Windowpane-RA is a redundancy-analysis chip for DRAM devices with on-die SEC ECC. One part sits on each
site of a wafer-test head. It collects the fail records of one repair region, chooses spare rows and spare
columns so that no 136-bit codeword keeps two or more failing bits, and streams the chosen spares and a
verdict to the test head. It is one flat design in IHP SG13G2 with a 100 MHz core clock, ten single-port
SRAM macros and about 31,000 standard cells inside an 84-pad ring.

The ports, the SPI registers and the outcome of colliding requests are given in the Windowpane-RA interface
specification. This document gives the function, the data formats, the algorithm that the reference model
and the RTL share, the test modes, the floorplan and the budgets.

Region and ECC
--------------

A repair region has 4,096 rows and 16 codewords per row. A codeword holds 128 data and 8 check bits, so a
bit position is 0 to 135. The region has 16 spare rows and 16 spare columns.

- A row is addressed by 12 bits.
- A column is one bit line of one codeword index. Its 12-bit address is ``{codeword[3:0], bit[7:0]}``.
- A codeword address is ``{row[11:0], codeword[3:0]}``, 16 bits.

The on-die ECC corrects one bit per codeword, so a codeword left with one failing bit is accepted. A
codeword with two or more failing bits must be covered by a spare row, or by spare columns until at most
one failing bit is left.

Operation
---------

The chip goes through the same sequence for every region.

1. **Clear.** After a chip reset, a soft reset, a BIST run and every verdict, one pass of 1,024 cycles
   writes zeros to every word of all ten macros in parallel. The macros power up with random contents, so
   ``fr_ready`` stays low until the pass ends. The first ``fr_ready`` slot is the ``fr_clk`` edge 1,029 or
   1,030 cycles after the verdict word, and the 1,032nd edge after the rise of ``rst_n`` or the 1,037th edge
   after the 24th bit of a soft-reset write (each one later when its synchronizer resolves late).
2. **Idle.** ``fr_ready`` toggles. A region-start record opens the region and clears the region
   statistics and the spare registers.
3. **Ingress.** Fail records update the codeword table, one record every two cycles at most.
4. **Count sweep.** The region-end record closes the region. ``fr_ready`` falls and stays low until the
   next idle state. If a fail record was dropped because its set was full, the verdict is table overflow
   and no analysis is done. Its verdict word comes 7 cycles after the region end's transfer. Otherwise the four table banks are swept and the line counts are built.
5. **List build.** One pass over the counters fills the candidate lists, and a second pass puts the row list
   in sweep order and sets the first maxima.
6. **Allocation steps.** Each step picks the best candidate, commits its spare, streams it on the result
   port, recounts the residuals of the whole table and updates the line counts.
7. **Verdict.** A verdict word ends the region's output, and the clear pass follows. When no rebuild comes
   between them, the verdict word comes 2 cycles after the last step-end word.

Ingress
-------

Record format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - fail record
     - region start
     - region end
   * - [31:30]
     - ``00``
     - ``01``
     - ``10``
   * - [29:18]
     - row
     - ignored
     - ignored
   * - [17:14]
     - codeword index
     - ignored
     - ignored
   * - [13:6]
     - bit position, 0 to 135
     - ignored
     - ignored
   * - [5:0]
     - ignored
     - ignored
     - ignored

A record is bad, and is dropped and counted in ``BAD_RECORDS``, when its kind is ``11``, when a fail record
has a bit position above 135, when a fail record or a region end arrives with no region open, or when a
region start arrives with a region open.

Transfer slots
~~~~~~~~~~~~~~

A record is transferred at a rising edge of ``fr_clk`` at which both ``fr_valid`` and ``fr_ready`` are high.
While records are accepted, ``fr_ready`` is high in every second cycle, so every transfer falls in a fixed
two-cycle slot. A record offered while ``fr_ready`` is low is held by the test head and is taken in the next
slot. The slot keeps every table read on one parity of clock edges and every table write on the other, so
the single-port banks never see a read and a write at one edge.

Codeword table
~~~~~~~~~~~~~~

The table has four banks of 1,024 words. Bank *w* holds way *w* of every set. The set index of a codeword
address is::

    set[9:0] = row[9:0] ^ {codeword[3:0], row[11:10], 4'b0000}

The 16 codewords of one row land in 16 different sets, and the 4,096 codewords of one codeword index fill
every set exactly four times.

.. list-table:: Table word
   :header-rows: 1

   * - bits
     - field
   * - [63]
     - valid
   * - [62:47]
     - tag, the whole codeword address ``{row, codeword}``
   * - [46:44]
     - count of distinct failing bits, saturating at 7
   * - [43:36]
     - first bit position ``p0``
   * - [35:28]
     - second bit position ``p1``, valid when the count is 2 or more
   * - [27:20]
     - third bit position ``p2``, valid when the count is 3 or more; used only to drop repeats
   * - [19:0]
     - zero

A fail record reads its set in all four banks and updates it:

- **Hit.** A valid way whose tag equals the codeword address. If the bit position equals a stored position
  (``p0`` for a count of 1 or more, ``p1`` for 2 or more, ``p2`` for 3 or more), the record is a repeat: the
  word is unchanged and ``REPEATS`` counts it. Otherwise the count rises by one (saturating at 7), and the
  position is stored as ``p1`` if the old count was 1, or as ``p2`` if it was 2.
- **Miss.** The lowest-numbered free way is written with valid set, the tag, a count of 1 and ``p0``.
- **Full set.** All four ways are valid and none matches. The record is dropped, ``OVERFLOWS`` counts it,
  and the region's verdict will be table overflow.

The test head may report one failing bit many times. The third position makes a repeat of any of the first
three distinct bits harmless. Once a codeword holds four distinct bits it is row-only, so later repeats that
raise its count further change nothing.

Ingress pipeline
~~~~~~~~~~~~~~~~

The stages are counted in clock edges from the input pad register.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - pad register captures ``fr_valid`` and ``fr_data``
   * - 1
     - record decoded, hash computed
   * - 2
     - set index registered at each bank
   * - 3
     - SRAM read of the set in all four banks
   * - 4
     - read data registered at the macro pins
   * - 5
     - tag compare, way select, count update, repeat filter and bypass; result registered at each bank
   * - 6
     - SRAM write of the changed way

A record is in the table six edges after its pad register, with no stall. The next record reads its set at
edge 5, one edge before this write. When both records map to the same set, the update stage takes the
pending write of the record before it in place of the stale read data. A record two slots later reads at
edge 7, after the write, so a one-deep bypass is enough.

ECC rule and line counts
------------------------

A table entry has a row *r*, a codeword index *c*, a count *n* and positions ``p0`` and, for *n* of 2 or
more, ``p1``. Its stored columns are ``(c, p0)`` and, for *n* of 2 or more, ``(c, p1)``. The third position
is never a stored column.

Given the spares committed so far, the residual of an entry is:

- zero, if row *r* is spared;
- *n*, if *n* is 4 or more (the entry is **row-only**, because columns could never bring it below two);
- otherwise *n* less the number of its stored columns that are spared.

An entry adds to the line counts as follows, and a spared line receives nothing:

- A row-only entry adds one to the multi-fail count of its row and marks the row must-repair. It adds to no
  column.
- An entry with a residual of 2 or more adds one to the multi-fail count of its row and of each stored column
  that is not spared.
- An entry with a residual of 1 adds one to the single-fail count of its row and of each stored column that
  is not spared.
- An entry with a residual of 0 adds nothing.

Examples, for an entry in row 5 of codeword 3:

.. list-table::
   :header-rows: 1

   * - count and positions
     - spares
     - residual
     - adds
   * - 2: bits 8, 9
     - none
     - 2
     - multi to row 5, columns (3,8) and (3,9)
   * - 2: bits 8, 9
     - column (3,8)
     - 1
     - single to row 5 and column (3,9)
   * - 3: bits 8, 9, 10
     - column (3,10)
     - 3
     - multi to row 5, (3,8) and (3,9); the third bit's column does not count
   * - 3: bits 8, 9, 10
     - columns (3,8), (3,9)
     - 1
     - single to row 5
   * - 4: bits 8, 9, 10, 11
     - any columns
     - 4
     - multi to row 5 alone; row 5 is must-repair
   * - any
     - row 5
     - 0
     - nothing

The count of the third example is conservative: spares on ``(3,8)`` and ``(3,10)`` leave one real failing bit,
but the rule still sees a residual of 2. The model follows the rule exactly.

Counter words
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - words
     - content
   * - row multi-fail
     - 1,024 x 32
     - rows ``4a`` to ``4a+3`` at address *a*, row ``4a+k`` in bits ``[8k+7:8k]``: bit 7 is the row-only mark, bits [6:5] the upper two bits of the row's list tag, bits [4:0] the multi-fail count (at most 16)
   * - row single-fail
     - 1,024 x 32
     - the same layout, bits [7:5] the lower three bits of the list tag, bits [4:0] the single-fail count
   * - column multi-fail
     - 512 x 64
     - column ``(c, b)`` at address ``28c + b/5`` (integer division), lane ``b mod 5`` in bits ``[12l+11:12l]``; bits [63:60] zero
   * - column single-fail
     - 512 x 64
     - the same layout

Column counts saturate at 4,095. A count that reaches 4,095 is saturated and sticky: later decrements leave it at 4,095
until the column is spared, so it can never fall below the true count and lose must-repair. Row counts never
exceed 16, because a row has 16 codewords.

When a spare is committed, the counts and the row-only mark of the spared line are cleared. From then on the
recount sends the spared line no update. A count update and a clear keep the list tag as it is. Only the second
pass of a list build writes tags. The clear pass leaves them at zero, so the counter-update unit makes no list
write from the end of a region until the second pass of the next build has run, and none during a build.

Counter updates
~~~~~~~~~~~~~~~

Each counter pair (row multi-fail with row single-fail, column multi-fail with column single-fail) has one
update queue and one read-modify-write engine, and both macros of a pair are read and written in the same
cycles. The queue is made of four banks of 10 entries, bank *k* on scan group *k*. The entries of a bundle go to
consecutive banks from a rotating pointer and are read back in the same rotation, so the queue is served
oldest first and no bank waits behind another. A row entry is one row lane. A column entry holds up to two
columns of one codeword, and takes one read-modify-write for each.

``upd_hold`` is registered and rises in the cycle after a bank would hold a third entry. Bundles still come
in the cycle of the rise and the six cycles after it, so a bank never holds more than 3 + 7 = 10 entries.

A read-modify-write issued in cycle *t* reads at the edge that ends cycle *t* + 1, loads the read data register
at the end of *t* + 2, and writes at the edge that ends *t* + 3, with the write data formed in that cycle from
the read data register. Two operations can issue in consecutive cycles, after which the engine waits two
cycles, so a pair makes one read-modify-write every two cycles. The second of two back-to-back operations
reads before the first has written. When both hit one word, the second takes the first's new lane from a
forwarding register in place of the stale lane. The row list write of the section Row maximum is formed from
the new lane, after forwarding, and the tag from the read data register, which no count update changes.

Analysis
--------

Count sweep
~~~~~~~~~~~

The four banks are read in parallel, one set a cycle, and every valid entry adds to the line counts with no
spares committed. The counter-update unit applies the changes from the queues of the section Counter updates
and holds the sweep while a queue bank is full. A full table of two-position entries takes about 16,000
cycles, bound by the column pair.

Must-repair
~~~~~~~~~~~

A line is must-repair when:

- it is a row with the row-only mark, or
- it is a row whose multi-fail count exceeds the spare columns left, or
- it is a column whose multi-fail count exceeds the spare rows left.

Must-repair is evaluated with the spares left at the time of use, so a line can become must-repair when
spares of the other kind are spent.

Candidate lists
~~~~~~~~~~~~~~~

The row list and the column list each hold up to 256 lines. A list build reads every row and column counter
once, in increasing address order, and lists each line with a multi-fail count of 1 or more:

- every must-repair line is listed, up to 256;
- the other lines fill the remaining places in increasing address order.

In the list macro, must-repair lines are written from slot 0 upwards and the others from slot 255
downwards. When the list is full, a must-repair line replaces the most recently written other line, and an
other line is dropped. The model reproduces the result directly: the list holds the first 256 must-repair
lines by address, then the first ``256 - M`` other lines by address, where *M* is the number of must-repair
lines listed. A list that dropped a line is marked incomplete.

A spare never raises a residual, so no new candidate appears after a build. A list entry stays in the list
after its line is spared or its multi-fail count falls to 0, but it is no longer a candidate.

A build has a second pass for the row list, which turns it into a copy of the listed rows' counts in the order
that a column step finalizes them. The content stays the one chosen above. The second pass reads two slots of
the first pass's list: the address of the last listed must-repair row (slot *M* - 1) and of the last listed
other row (the lowest slot written from the top). A kind with no listed row gets an empty flag in place of its
address, and lists none of its rows. The pass then reads the row counter words by read-modify-write in order
of the row order key below (word ``{h, q ^ (h << 2)}`` for *q* from 0 to 255 and *h* from 0 to 3). A row is
listed when its multi-fail count is 1 or more and its address is not above the last listed address of its kind,
with must-repair evaluated as in the first pass. Each listed row is written to the next slot of the row list
with its counts, and every row's list tag is written into its counter word. The pass also records the block
boundaries, the start group and the start slot of the section Row maximum.

The pass handles one counter word at a time. A word's tag write issues alone and writes three cycles later,
and its listed rows then go to the row list at one a cycle from a one-word buffer. The next word issues in the
cycle of that write when at most three list writes will be left waiting, so a word takes 3 cycles, and 4 when
all four of its rows are listed. The pass takes 3,072 to 3,136 cycles. The passes that set the first maxima follow, and the first step starts after them.
The column list keeps the layout of the first pass.

.. list-table:: Row list word, after the second pass
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - row
   * - [16:12]
     - single-fail count
   * - [21:17]
     - multi-fail count
   * - [22]
     - row-only mark
   * - [31:23]
     - zero

The sweep position of row *r* is ``p = r[9:0] ^ {r[11:10], 4'b0000}``. Its order key is
``{p[9:2], r[11:10], p[1:0]}``, so the four rows of a counter word are neighbours in the list, and a group of
four sweep positions ``p[9:2]`` holds at most 16 rows. The list is cut into blocks of 31 slots. A listed row's
tag is its slot less 31 times its block (0 to 30), and a row that is not listed has tag 31. Boundary *j* (1 to 8)
is the order key of the row in slot 31 *j* and is valid only when the list holds that slot. A build clears the
valid bits, so a list of *N* rows has ``(N - 1) / 31`` valid boundaries (integer division, none for an empty
list). A row's block is the number of valid boundaries not above its order key. The model checks that every
list write of every case reaches the slot that holds its row.

Ranking
~~~~~~~

The candidates are the listed lines with a multi-fail count of 1 or more. Of two candidates, the better one
is decided by these rules in turn:

1. must-repair before other lines;
2. the larger multi-fail count;
3. the larger single-fail count;
4. a row before a column;
5. the lower 12-bit address.

Every pair of distinct lines is ordered, so the best candidate is unique. The fourth rule settles a row and a
column with the same address and equal counts, which the first version of the plan left open.

Allocation step
~~~~~~~~~~~~~~~

Each step does the following.

1. **Pick.** The best candidate of both lists is chosen by the ranking. If there is no candidate and a list
   is incomplete, both lists are rebuilt and the pick is repeated. If there is no candidate and both lists are
   complete, the verdict is repairable.
2. **Spare check.** If no spare of the picked line's kind is left, the verdict is unrepairable when the line
   is must-repair or the lists have just been rebuilt. Otherwise both lists are rebuilt and the pick is
   repeated.
3. **Commit.** The spare is written to the next free spare register of its kind, its line counts are cleared,
   and a spare word is sent on the result port.
4. **Recount.** The four banks are swept again. For every valid entry read, its contribution with the old
   spares and with the new one are compared, and the differences are queued to the counters. A row spare *R*
   changes only the entries of row *R*, so a row step reads only the 16 sets ``set(R, c)``. A column step reads
   all 1,024 sets in the order given in the section Pick in hardware.
5. **Drain.** The step ends when the last update has been written, and a step-end word is sent.

Steps repeat until the verdict is reached. At most 32 spares are committed, so at most 32 steps are made.

A rebuild is needed only where a list is incomplete. With both lists complete, a pick that finds no candidate
ends in the repairable verdict. A pick whose kind is used up is then always must-repair, because every
multi-fail entry of a line that is not spared also adds to a line of the other kind that is not spared (its
row, or a stored column that is not spared), and that line is must-repair once the picked kind is used up. It is
listed and ranks first, so the picked line is never an other line, and a rebuild of complete lists could only
repeat the same pick. The model asserts this at every pick. A list is incomplete only when more than 256 lines
of its kind had a multi-fail count of 1 or more at the build.

Pick in hardware
~~~~~~~~~~~~~~~~

The allocator holds the best listed row and, for every codeword, the best listed column, each with its counts.
A pick compares the best row with the best of the 16 column maxima, with must-repair evaluated from the spares
left at that moment, and takes one cycle. Every step leaves these 17 values exact for the next pick, so no pick
waits for a pass over the lists. The reference model checks every pick against the best candidate of the whole
lists, so a wrong pick fails every test that reaches it.

The design rests on what one spare can change in the recount:

- A row spare *R* changes only the entries of row *R*. They lie in the 16 sets ``set(R, c)`` and give at most
  two column updates each, so at most 32 columns change, each once, and no row other than *R* changes.
- A column spare ``(c, b)`` changes only entries of codeword *c*. Each row has at most one such entry, so it
  changes at most once, when that entry's set is read. Of the columns, only those of codeword *c* change, some
  of them many times.

Column maxima
^^^^^^^^^^^^^

The maximum of codeword *d* is its best listed column by multi-fail count, then single-fail count, then lower
address. A column's must-repair follows from its multi-fail count alone, so this order agrees with the ranking
for any number of spare rows left, and a maximum stays correct when spares of either kind are committed. Each
maximum holds the two counts and the bit position, 32 bits.

- After a list build, and in a row step once the drain has ended, a pass over the column list reads each
  entry's counts from the column counters at one entry a cycle and rebuilds all 16 maxima. A scan of the 16
  registers then finds the best column.
- In a column step on codeword *c*, the other 15 maxima do not change, and a scan during the sweep finds their
  best. The column list is also read once during the sweep, and a 136-bit register marks which columns of
  codeword *c* are listed. Once the drain has ended, both column macros read the 28 words ``28c`` to
  ``28c + 27`` back to back. The lanes that are listed and have a multi-fail count of 1 or more are compared,
  five a cycle, and their best becomes the maximum of codeword *c*. The best column is the better of it and
  the scan's result.

Row maximum
^^^^^^^^^^^

The row maximum comes from a pass over the row list, which holds every listed row's counts (section Candidate
lists) and needs no counter read. The counter-update unit keeps the list current: when it writes a row lane
whose tag is not 31, it also writes the row's new mark and counts to the list slot ``31 * block + tag``. The
slot is found as the write enters a two-entry buffer, where it waits and then takes the list macro ahead of a
pass read, so a list entry trails its counter write by two edges when the buffer is empty. The pass keeps the best row, with must-repair evaluated
from the spares left after the commit.

The pass reads ahead. It reads the next slot whenever the list port is free and fewer than four slots are in
flight or held, keeps each word in a read-ahead entry with its slot, and uses the entries in slot order. Until an
entry is used, every list write to its slot replaces its word, and a read still in flight is then dropped on
arrival. The word that a decision uses is therefore the newest write to its slot, whenever its read was made.
An entry is used no earlier than the cycle after its word arrives, and the used word meets the best row in the
next cycle. An entry is used once its row is released:

- After a build, and in a row step once the drain has ended, every row is released at once, and the pass
  reads slots 0 to *N* - 1 for a list of *N* rows. In a row step the spared row's cleared counts are then in the
  list.
- In a column step on codeword *c*, read *k* of the sweep (0 to 1,023) reads set
  ``((k + 4 * g0) mod 1024) ^ {c, 6'b000000}``. Row *r* has its codeword-*c* entry in that set exactly when
  ``k = (p - 4 * g0) mod 1024``, with *p* its sweep position, whatever the codeword. A row of group ``p[9:2]`` is
  released 44 cycles after the sweep read of its group's last set, read ``4 * ((p[9:2] - g0) mod 256) + 3``,
  and by then every update from that group is in the counters and in the list (section Step time). The pass
  starts at the start slot and wraps around the list once.

The start group *g0* and the start slot are recorded by the second build pass. A group of four sweep reads
gives the row list four cycles, and a listed row costs it at most two, its pass read and one list write. The
pass sums ``4 - 2 * n`` over the groups in order, with *n* the listed rows of a group, and *g0* is the first group
at which the sum before it is largest (0 if no sum is positive). From that start no tail of the sweep brings
more list work than it has cycles, so the pass ends at most ``1,024 + 4 + 44`` cycles after the first sweep
read, whatever the spread of the listed rows. The start slot is the slot of the first listed row of group *g0*
or later, and slot 0 when no listed row lies at or after *g0*.

An RTL assertion checks the lag on the data used: in a column step with no hold so far, no list write goes to a
slot whose word the pass has already used for its decision.

A step whose sweep was held by a full queue can delay a list write beyond the 44 cycles. The row pass is then
repeated over the whole list after the drain, before the step-end word. Such a step is contended and is not
held to the step limit.

The model gives the sweep position, the row order key, the list tags, the block boundaries, the start group
and the start slot, and its tests check the claims above: every row at its sweep position in a column step, the
16 sets of a row step, only columns changing in a row step, rows changing at most once and only codeword-*c*
columns changing in a column step, every list write at the slot of its row, the thresholds of the second pass,
and a row pass that ends in time for lists packed at any part of the sweep.

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1

   * - verdict
     - condition
   * - repairable
     - no candidate is left and both lists are complete
   * - unrepairable
     - the best candidate needs a spare of a kind that is used up, as in step 2
   * - table overflow
     - a fail record of the region was dropped because its set was full; no spare is allocated

Result words
------------

The result port sends one word per cycle with ``res_valid`` high. Between words ``res_valid`` is low and
``res_data`` is zero.

.. list-table::
   :header-rows: 1

   * - word
     - [15:14]
     - [13:0]
   * - spare
     - ``00`` row, ``01`` column
     - [13:12] zero, [11:0] line address
   * - step end
     - ``10``
     - [13] contended, [12] zero, [11] lists rebuilt before this step's pick (the first build after the count sweep is not a rebuild), [10:0] step cycles, saturating at 2,047
   * - verdict
     - ``11``
     - [13:12] ``00`` repairable, ``01`` unrepairable, ``10`` table overflow; [11:10] zero; [9:5] spare rows used; [4:0] spare columns used

A region gives, in order, a spare word and a step-end word for every step, and then one verdict word. A
table-overflow region gives only the verdict word.

Step time
~~~~~~~~~

A step starts in the cycle after the previous step-end word, or in the cycle of its first pick for the first
step, and ends in the cycle of its own step-end word. A rebuild made by the step's pick is part of the step, and bit 11 of
the step-end word marks it. The step cycles field counts the step's cycles less those of the rebuild, so that it
gives the work of the step itself. A step with a rebuild takes longer than the statement of work's 1,100 cycles,
as derived at the end of this section, and that target is not met for it.

The testbench measures every uncontended step whole, from the cycle after the previous step-end word to its own,
and reports the longest as ``step_cycles``, the figure that the sign-off goal on the step reads. The longest cycle
field is reported as ``step_work_cycles``. The bench's assertions hold the cycle field to the step budget below,
and ``make step-time`` holds the whole step to 1,100 cycles.

.. list-table:: Step budget, uncontended
   :header-rows: 1

   * - part
     - row step
     - column step
   * - pick
     - 1
     - 1
   * - commit, which starts the sweep
     - 1
     - 1
   * - recount reads
     - 61 (16 sets, one every 4 cycles)
     - 1,024
   * - recount pipeline, to the last bundle
     - 6
     - 6
   * - queue drain
     - 9
     - 21
   * - ranking after the drain
     - 283 (start 1, column pass 265, scan of the maxima 17)
     - 34 (codeword read)
   * - step-end state and word
     - 2
     - 2
   * - total, against 1,100
     - 363
     - 1,089

A step is **contended** when an update queue was full at some cycle of the step, so that the sweep was held.
That depends on the number of updates that the spare causes, not on the ranking. An uncontended step must
not take more cycles than its total above, and every ranking wait is part of these totals. The worst case is
the column step, 11 cycles under the limit, for any list length, any spread of the listed lines, counts that
change in the last sets of the sweep, and lines that become must-repair at the commit. The bench measured at
most 1,070 cycles for the column steps and 360 for the row steps, whose column lists were full (the function
sign-off run in build/s3/signoff), where the last bundles found the queues nearly empty.

The terms are derived as follows.

- **Drain.** In an uncontended step no queue bank holds more than two entries (section Counter updates), so
  when the last bundle arrives a counter pair has at most eight entries queued and one waiting at the port. The
  pair makes one read-modify-write every two cycles, and the last write lands at the end of the third cycle
  after its issue, so the pair is idle 9 x 2 + 3 = 21 cycles after the last bundle. In a column step each
  column entry carries one column, since the other stored column is the spare itself. A row step reads one set
  every four cycles, the time that the column pair needs for one entry's two updates, so its queue never builds
  up and a row step is never contended. At most three updates remain at its last bundle: 3 x 2 + 3 = 9.
- **Codeword read.** The 28 words are requested on consecutive cycles from the first cycle after the drain.
  Each word is on the read data registers three cycles after its request, with the listed bits of its lanes
  registered a cycle ahead. The best of lanes 0 to 2 and the better of lanes 3 and 4 are registered in the next
  cycle, and both meet the codeword's best in the cycle after that. The last word's result and the best column
  take two more: 28 + 3 + 1 + 2 = 34.
- **Column pass.** One list entry a cycle, three cycles to the line, four to its counts and their register:
  256 + 8 = 264, and one cycle to see the pass end. The scan of the 16 maxima takes one cycle each and one to
  register the best.
- **Row pass in a column step.** A set's bundle leaves the recount pipeline 6 cycles after the set's read. At
  most nine read-modify-writes go ahead of its own at one every two cycles, its write lands at the end of the
  third cycle after its issue, and the list write waits at most 2 cycles in its buffer and one edge at the list
  wrapper: 6 + 18 + 1 + 3 + 2 + 1 = 31 cycles, within the pass's lag of 44. The pass sets up in the cycle
  after its start, so its last use comes at most 1,073 cycles after the first sweep read, and its decision and
  its end take two more: 1,075 cycles, which is cycle 1,077 of the step, so even a step with a short drain ends
  within its total. The assertion of the section Row maximum checks the lag on the data that the pass uses.
- **Row pass in a row step.** It starts with the column pass, once the drain has ended, and reads at most 256
  slots at one a cycle. The pass sets up in the cycle after its start, its first read follows, and the word
  arrives three cycles later. Each word is used in the cycle after it arrives and decided in the next, so the
  pass signals its end at most 256 + 7 = 263 cycles after its start, before the column pass and its scan
  (282).

A step with a rebuild adds the rebuild to the step. It happens only when a list is incomplete, that is when more
than 256 rows or more than 256 columns had a multi-fail count of 1 or more at the last build, and then only
when the pick finds no candidate left in the lists, or finds a line that is not must-repair whose kind is used
up. The rebuild takes:

- the first pass, 3,074 cycles from the build's start state to its last word when no word pushes two rows (3 for
  each of the 1,024 row counter words and 2 to start), one more for each row pushed after the first of its word,
  and one more when its last word pushes or drops a line (two when it does both), because the pushes are
  registered;
- the threshold reads, 6 cycles;
- the second pass to the end of the build, 3,076 to 3,140 cycles, which is 4 more than the pass of the section
  Candidate lists: one to load the first word, and three after the last tag write, in which its result is
  registered, the pass ends and the build ends;
- the passes that set the maxima, 283 cycles, as after the drain of a row step.

The first pass pushes only lines that the list can take, and a line that the list would drop costs no cycle. A
word with such a line sends the list fill one push that a full list does not write, so that the list is still
marked incomplete. The build keeps its own count of each list for this, since the fill's counts trail its pushes.
At most 256 rows are pushed until the list is full, and after that only must-repair rows, each of which
displaces an other row, so at most 512 rows are pushed. A word pushes at most four, so at least 128 words
push, and a last word that both pushes and drops pushes at most three. The first pass therefore takes 3,074 to
3,074 + 512 - 128 + 1 = 3,459 cycles. The 448 column words run alongside at 3 cycles each, and 512 pushes over
words of five lanes add at most 512 - 103 = 409, so the column side ends within 1,346 + 409 + 2 = 1,757 cycles,
well before the row side.

A rebuild takes at most 3,459 + 6 + 3,140 + 283 = 6,888 cycles. With the repeated pick (1 cycle) and the step
that follows (1,089 cycles), such a step takes at most 7,978 cycles, more than seven times the limit. ``make
step-time``, which measures each uncontended step in full, read 6,291 to 6,759 cycles for the three steps with a
rebuild in its cases (``full_list``, ``refill_full_lists`` and ``workload``, run 34), and the bench runs
``full_list``, ``workload`` and ``review`` give a ``step_cycles`` of 6,300, 6,291 and 6,759 (run 34).
The miss is open. Besides the ranking of the first version, two more ways were judged in the reference model
(run 25): lists that hold the best lines with an exact histogram of the unlisted counts, which removes the
rebuilds for a used-up kind but still needs the full rebuild when an unlisted line could rank first, and a
rebuild made ahead in the counters' free cycles, which needs a second pair of list macros and a second list tag
in the counter words, and even then finds too few free cycles when the lists run out at the third step. Neither
brings every step within the limit.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - what it resets
     - what follows
   * - chip reset
     - ``rst_n`` low, asynchronous; released through a synchronizer in the core domain
     - everything
     - clear pass, then idle
   * - soft reset
     - writing 1 to ``CONTROL.soft_reset``
     - the core domain, for four cycles, except the detector of SPI write requests
     - clear pass, then idle
   * - SPI frame reset
     - ``spi_cs_n`` high, or a chip reset while ``spi_cs_n`` is low
     - the SPI bit counter and shift register only
     - released when ``spi_cs_n`` falls with ``spi_sclk`` low

The SPI request toggles (write, read and status), the address and data registers, and the core-side detectors
of the toggles are reset by ``rst_n`` alone. Raising ``spi_cs_n`` right after the last bit of a write therefore
cannot lose the write, and a soft reset cannot replay an old one. A synchronizer on ``spi_sclk`` would release
the frame logic two bits into the first frame, because that clock runs only inside frames, so the frame logic
uses no synchronizer.

Only a fall of ``spi_cs_n`` releases the frame reset. The release is enabled by a core-domain flip-flop
(``frame_armed``), which a chip reset clears while ``spi_cs_n`` is low and which is set again at the first
``fr_clk`` edge that sees ``spi_cs_n`` high. When ``rst_n`` falls inside a frame, the frame logic stays in reset
for the rest of that frame, even after ``rst_n`` rises, so no bit of it is taken as the start of a new frame.
When ``spi_cs_n`` is high during a chip reset, ``frame_armed`` stays set, and a frame that starts as ``rst_n``
rises is taken whole. ``frame_armed`` samples ``spi_cs_n`` without a synchronizer. After a gap of at least 20 ns
(interface specification, section Colliding requests), a late or metastable value can only meet a fall of
``spi_cs_n``, while ``spi_sclk`` is low and every frame flip-flop holds its reset value.

While the core domain is in reset or clearing, ``fr_ready`` is low, the result port is idle, and an SPI read
returns a status byte with the ready bit low.

After a chip reset or a soft reset every register reads zero, but ID and STATUS. A BIST run changes no register
but STATUS and BIST_RESULT.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - BIST enable
     - flip-flops clocked by
   * - ``func``
     - 0
     - 0
     - 0
     - ``core_clk``, ``spi_clk``
   * - ``shift``
     - 1
     - 1
     - 0
     - four scan groups, edges at 0, 10, 20 and 30 ns
   * - ``capture``
     - 1
     - 0
     - 0
     - groups 0 and 1 on the rising edge of ``scan_clk_a``, groups 2 and 3 on its falling edge
   * - ``bist``
     - 0
     - 0
     - 1
     - ``core_clk``

Scan
~~~~

Every flip-flop is a scan flip-flop on one of four chains, one chain per group. The tester drives
``scan_clk_a`` and ``scan_clk_b`` at 25 MHz, ``scan_clk_b`` a quarter period later. In shift, group 0 takes
``scan_clk_a``, group 1 ``scan_clk_b``, group 2 inverted ``scan_clk_a`` and group 3 inverted ``scan_clk_b``, so
only a quarter of the flip-flops switch at each edge. A clock multiplexer at each group root selects from
``test_mode`` and ``scan_en``. Both scan clocks rest low while ``scan_en`` changes, and with the capture clocking
above no group root changes level at the hand-over.

Each group must hold 24% to 26% of the flip-flops. In the table and analysis units, table bank k with its port
registers and recount slice, queue bank k of each counter pair and the maxima of codewords k, k + 4 and so on are
clocked from group k. Each other unit is clocked from one group, chosen by the units that it exchanges data
with:

.. list-table:: Scan groups
   :header-rows: 1

   * - group
     - units besides its share of the banks, queues and maxima
   * - 0
     - fail-record pad registers and ingress, table update, sweep and clear, region statistics, column
       maxima control (``u_columns``), and the SPI registers, which shift on chain 0
   * - 1
     - list build, row ranking, list boundaries, result port
   * - 2
     - sequencer, candidate lists, list stream, candidate and spare registers, register file, reset control
   * - 3
     - counter unit (macro ports and word registers), BIST controller

The column maxima control is on group 0 because it already exchanges data with every group through the
maxima of its codewords, while group 2 would otherwise hold 29.7% of the flip-flops (2,388 of 8,042 in the
netlist of run 28, whose chains held 1,703, 1,954, 2,388 and 1,997). Its ports to the sequencer, the candidate
registers and the counter words cross groups.

Each clock gate drives registers of one group. The maxima of each codeword have a gate of their own, on that
codeword's group. The forwarded clocks leave from group roots, ``fr_rclk`` from group 0 with the fail-record pad
registers and ``res_clk`` from group 1 with the result port, so in shift and capture they carry those groups'
scan clocks.

.. list-table:: Scan chains of release 1.1 (placed in run 29, final netlist of run 30)
   :header-rows: 1

   * - chain
     - flip-flops
     - share
     - margin to 24% or 26%
   * - 0
     - 2,068
     - 25.7%
     - 22 below the ceiling
   * - 1
     - 1,954
     - 24.3%
     - 23 above the floor
   * - 2
     - 2,023
     - 25.2%
     - 67 below the ceiling
   * - 3
     - 1,997
     - 24.8%
     - 66 above the floor

The 8,042 flip-flops give a floor of 1,931 and a ceiling of 2,090 a chain. A change that moves more than about
20 flip-flops between groups must be balanced again.

.. list-table:: Scan pins
   :header-rows: 1

   * - chain
     - scan in
     - scan out
   * - 0
     - ``spi_mosi``
     - ``spi_miso``
   * - 1
     - ``spi_cs_n``
     - ``scan_out[0]``
   * - 2
     - ``scan_in[0]``
     - ``scan_out[1]``
   * - 3
     - ``scan_in[1]``
     - ``scan_out[2]``

Scan outputs are low outside test mode. In test mode every asynchronous reset comes from ``rst_n`` through a
multiplexer after its synchronizer, and the soft-reset and ``spi_cs_n`` terms are gated off, so shifted data
never resets a flip-flop. ``rst_n`` is held high in shift and capture. No chain crosses a group, and no chain
ends on the first stage of a synchronizer. Paths between groups are timed in shift and capture at both
corners.

Capture mode is for scan test and is not a second functional mode. Groups 2 and 3 take the falling edge of
``scan_clk_a`` there, so a transfer from group 0 or 1 to group 2 or 3 takes half a cycle.

The read data register of every ``wp_sram`` takes zeros while ``test_mode`` is high. The last shift cycles can
leave a macro reading a word that no write has reached, and in capture its unknown data would otherwise pass
through the table update to the write-data clock gates of groups 2 and 3 before their falling edge. With the read
data forced to zero, the capture response does not depend on the macros' contents. The clear pass still works
with ``scan_clk_a`` as the clock, but ingress sees every way empty, so neither a table verdict nor an analysis is
correct in capture, and none is required to be.

Clock gates are kit cells with a test enable, driven by ``scan_en``, behind the wrapper ``wp_clock_gate``. The
tree stage places each gate among its registers, and a gate whose registers lie in two places gets a copy on
the same clock and enable for one of them (run 29), so a copy is clocked from the same group.

BIST
~~~~

Writing 1 to ``CONTROL.bist_start`` in the idle state starts a March C- run on all ten macros in parallel.
A central controller sends the operation and address through pipeline registers to a collar at each macro.
The collar makes the data pattern, drives the macro's BIST port and compares the registered read data. A
macro smaller than 1,024 words skips the addresses above its size. ``A_BIST_EN`` changes only with both
ports idle for a cycle on each side. When the run ends, ``BIST_RESULT`` holds one fail bit per macro and its
done bit, and the clear pass follows.

The controller broadcasts a 20-bit bus to the collars, registered once at each macro.

.. list-table:: BIST broadcast
   :header-rows: 1

   * - bits
     - field
   * - [9:0]
     - address
   * - [10]
     - write
   * - [11]
     - read
   * - [12]
     - data polarity
   * - [13]
     - ``A_BIST_EN``
   * - [14]
     - hold: the functional port is blocked
   * - [15]
     - clear the fail flags
   * - [19:16]
     - macro number of the injected fault, 15 for none

A run takes 10,261 cycles from the start to the done flag (``BIST_RESULT[15]``). Counted from the 24th rising
``spi_sclk`` edge of the ``bist_start`` write, the done flag is set at the 10,280th ``fr_clk`` edge (one later
when the write's synchronizer resolves late), and ``STATUS[4]`` falls one cycle after it. Each ``wp_sram`` has a parameter ``NUMBER``, its macro
number, which selects it for fault injection.

``BIST_FAULT`` injects a fault for testing the BIST: while its enable bit is set, the collar of the selected
macro inverts bit 0 of every word that it writes, so the read compare fails for that macro alone.

.. list-table:: Macro numbers
   :header-rows: 1

   * - number
     - macro
   * - 0 to 3
     - table banks 0 to 3
   * - 4, 5
     - row multi-fail and row single-fail counters
   * - 6, 7
     - column multi-fail and column single-fail counters
   * - 8, 9
     - row list and column list

Unit interfaces
---------------

The core ``wp_core`` holds these units.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_table``
     - ``wp_table_unit``
     - pad registers of the fail-record port, ingress, the four banks, clear of the banks, sweeps, and a recount slice at each bank
   * - ``u_analysis``
     - ``wp_analysis``
     - sequencer, counter-update unit with its four queues and counter macros, candidate lists, list build, row and column maxima, allocator, result port, region statistics
   * - ``u_regs``
     - ``wp_regs``
     - register file, core domain
   * - ``u_spi``
     - ``wp_spi``
     - SPI target, SPI domain
   * - ``u_bist``
     - ``wp_bist_ctrl``
     - March controller
   * - ``u_clocks``, ``u_resets``
     - ``wp_clock_ctrl``, ``wp_reset_ctrl``
     - group clock roots, reset synchronizers and test-mode reset multiplexers

wp_table_unit ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_g``
     - in
     - [3:0]
     - core clock, one per scan group
   * - ``rst_n``
     - in
     - 1
     - core reset
   * - ``test_mode``
     - in
     - 1
     - test mode, forces the banks' read data registers to zero
   * - ``test_en``
     - in
     - 1
     - scan enable, the test enable of the unit's clock gates
   * - ``fr_valid``, ``fr_data``
     - in
     - 1, 32
     - from the input pads
   * - ``fr_ready``
     - out
     - 1
     - registered, to the output pad
   * - ``accept_en``
     - in
     - 1
     - records may be accepted (idle and region open); low turns ``fr_ready`` off from the next slot
   * - ``clear_start``, ``clear_done``
     - in, out
     - 1
     - pulse to clear the four banks; pulse when the last word is written
   * - ``ev_start``, ``ev_end``, ``ev_fail``, ``ev_bad``, ``ev_overflow``, ``ev_repeat``
     - out
     - 1
     - one-cycle events; ``ev_end`` comes once the last fail record of the region is written
   * - ``sweep_start``, ``sweep_recount``
     - in
     - 1
     - pulse starts a sweep in the order given below; ``sweep_recount`` 0 for the count sweep, 1 for a recount with the newest spare
   * - ``sweep_start_group``
     - in
     - 8
     - start group *g0* of a column step's sweep, held from ``sweep_start`` to ``sweep_done``
   * - ``sweep_done``
     - out
     - 1
     - pulse after the last update of the sweep has been presented and taken
   * - ``spare_commit``, ``spare_is_col``, ``spare_addr``
     - in
     - 1, 1, 12
     - broadcast of a committed spare; the slices add it to their copies as the newest spare
   * - ``spares_clear``
     - in
     - 1
     - empties the spare copies (region start)
   * - ``upd_valid``
     - out
     - 1
     - an update bundle is presented
   * - ``upd_row_en``, ``upd_row_addr``, ``upd_row_dm``, ``upd_row_ds``, ``upd_row_mark``
     - out
     - [3:0], [3:0][11:0], [3:0][1:0], [3:0][1:0], [3:0]
     - per bank lane: row update, count changes as two-bit signed values (``01`` +1, ``11`` -1, ``00`` none), row-only mark to set
   * - ``upd_col_en``, ``upd_col_addr``, ``upd_col_dm``, ``upd_col_ds``
     - out
     - [3:0][1:0], [3:0][1:0][11:0], [3:0][1:0][1:0], [3:0][1:0][1:0]
     - per bank lane, for the two stored columns
   * - ``upd_hold``
     - in
     - 1
     - while high, no new bank read is issued; bundles from reads already issued still come, at most six cycles after the rise, and must be taken
   * - ``bist_bus``, ``bist_fail``
     - in, out
     - 20, [3:0]
     - BIST broadcast and the four banks' fail flags

A bundle is taken in every cycle in which ``upd_valid`` is high. Lanes without a change have their enables
low, and a bundle with no enable is not presented.

The sweep reads sets in this order, one read a cycle unless noted, and ``upd_hold`` stops it between reads:

.. list-table::
   :header-rows: 1

   * - sweep
     - reads
   * - count sweep (``sweep_recount`` 0)
     - sets 0 to 1,023
   * - recount, newest spare row *R*
     - the 16 sets ``set(R, c)`` for *c* from 0 to 15, one every four cycles
   * - recount, newest spare column ``(c, b)``
     - for *k* from 0 to 1,023, set ``((k + 4 * sweep_start_group) mod 1024) ^ {c, 6'b000000}``

The newest spare is the one of the last ``spare_commit``, whose ``spare_is_col`` and ``spare_addr`` the
sequencer holds until the next commit.

wp_analysis ports
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk_g[3:0]``
     - in
     - core clock, one per scan group
   * - ``rst_n``
     - in
     - core reset
   * - ``test_mode``
     - in
     - test mode, forces the read data registers of the counter and list macros to zero
   * - ``test_en``
     - in
     - scan enable, the test enable of the unit's clock gates
   * - table unit control
     - out
     - ``accept_en``, ``clear_start``, ``sweep_start``, ``sweep_recount``, ``sweep_start_group``, ``spare_commit``, ``spare_is_col``, ``spare_addr``, ``spares_clear``, ``upd_hold``
   * - table unit status
     - in
     - ``clear_done``, the six events, ``sweep_done``, the update bundle
   * - ``res_valid``, ``res_data[15:0]``
     - out
     - result port, registered
   * - ``bist_start``, ``bist_go``, ``bist_done``
     - in, out, in
     - start request from the register file; start of the run to the BIST controller; end of the run
   * - ``status[15:0]``
     - out
     - the ``STATUS`` register
   * - ``stat_*[15:0]``
     - out
     - ``VERDICT``, ``SPARES``, ``RECORDS``, ``BAD_RECORDS``, ``OVERFLOWS``, ``REPEATS``, ``STEPS``, ``LAST_STEP``, ``MAX_STEP``
   * - ``bist_bus``, ``bist_fail[5:0]``
     - in, out
     - BIST broadcast and the fail flags of macros 4 to 9

Floorplan and clocking
----------------------

The die is 2,976 um square with the core 2,256 um square (the section Area derives both). The table banks sit at the four corners
of the core (bank 0 north-west, 1 north-east, 2 south-west, 3 south-east), north-row macros unrotated with
pins facing south and south-row macros mirrored with pins facing north. The four counter macros form a
cluster in the east half of the central band with their pins facing a channel that holds the counter-update
unit, and the list macros sit at the cluster's east end beside the allocator and the result pads. Ingress
sits in the north-west near the fail-record pads, the update stage at the centre of the four banks, a
recount slice at each bank's pins, and SPI and BIST control in the south. The clock multiplexers of the five
roots and the two scan clock inverters sit at the centre of the core, so that every group tree and the SPI tree
start there and take the scan clocks with the same delay in test modes. The scan clocks reach them from the south
pads through a buffer every 300 um. Halos are at least 40 um.

.. list-table:: Pads
   :header-rows: 1

   * - edge
     - signal pads
     - supply pads
   * - west
     - ``fr_clk``, ``fr_valid``, ``fr_data[15:0]``
     - 3 core
   * - north
     - ``fr_data[31:16]``, ``fr_ready``, ``fr_rclk``
     - 3 core, ``IOVDD``, ``IOVSS``
   * - east
     - ``res_clk``, ``res_valid``, ``res_data[15:0]``
     - 3 core, ``IOVDD``, ``IOVSS``
   * - south
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_clk_a``, ``scan_clk_b``, ``scan_in[1:0]``, ``scan_out[2:0]``
     - 3 core

The core supply pads are six VDD and six VSS, three to an edge. A core ring on TopMetal1 and TopMetal2 joins
them, a TopMetal1 and TopMetal2 mesh covers the core, and Metal5 straps cross the macros' Metal4 supply pins.
Signals use Metal1 to Metal5.

Budgets
-------

Area
~~~~

The macros take 1.735 mm2. The plan counted 0.66 mm2 of standard cells (some 5,700 scan flip-flops at 64 um2
and 19,000 other cells at 11 um2, plus 15% for the clock tree, repair and hold), a core of 2.15 mm at 52%
and, with a ring of 370 um, a die of about 2.89 mm. Scan, the clock tree and repair made the cells larger,
and the outline was fixed from the routed design at a die of 2,976 um square.

The ring is 360 um: seal ring 70, bond pad 70, pad cell 180 and supply ring 40. The supply ring is two 10 um
rings, 6 um from the core. On the north and south edges they run on TopMetal2 and keep 5 um apart, the kit's
space beside TopMetal2 lines wider than 5 um over a run of more than 50 um (rule TM2.bR), so they take 31 um from
the edge of the core's rows, which leaves 11.9 um (south) and 9.2 um (north) clear of the pad cells, since the
rows fill 2,252.9 um of the core's 2,256 um height. On the east and west edges they run on TopMetal1, which has no
such rule, 4 um apart, and take 30 um, with 10 um clear. The core is then 2,256 um square (5.09 mm2), and at 52% it holds 2.647 mm2 of macros and cells,
so 0.912 mm2 of routed standard cells.

The floorplan stage estimates the routed cells as the synthesized cells, with the area that scan adds to each
flip-flop, times a growth of 1.22 for the clock tree, repair, hold and antenna cells (run 34 measured 0.920 mm2
routed against 0.755 mm2 synthesized with scan). It stops if the estimate leaves 51% to 53%. The layout checks
judge the routed design against 52% within one point.

Timing
~~~~~~

The 1,024-word macros give read data 7.33 ns after the clock at the slow corner. With 5% OCV and 0.3 ns of
uncertainty, that leaves about 1.8 ns of the 10 ns period for the wire to the data-out register and for clock
skew, so nothing else sits on a data-out path.

Every macro's enable, write enable, read enable and address come from registers in its wrapper, so they are
placed at the pins and no macro input is driven by logic far away. The table banks and the list macros take
their write data from such a register too. The counter macros form their write data from the read data
register at the same pins in the write cycle.

The fail-record port has 6.5 ns of external delay in a 10 ns period, which leaves 3.5 ns inside the die for pad
delay, clock insertion and capture. The pad registers sit next to the pads, and hold at the fast corner needs
delay on the input data.

The recount compares four entries a cycle with 16 row spares and, for each of two positions, 16 column spares:
192 comparators of 12 bits in two pipeline stages, in a slice at each bank.

The SPI status byte crosses to the SPI domain as one snapshot a frame. The frame logic toggles a status request
at the second rising edge of ``spi_sclk``, and the register file loads all four bits into its holding register
(``spi_status``) at most four core cycles later: up to two until the first synchronizer stage takes the toggle,
one for the second stage and one for the load. The shift register takes the holding register at the eighth
rising edge, six ``spi_sclk`` periods (240 ns at 25 MHz) after the toggle, against at most 40 ns and the 10 ns
bound on paths from the core to the SPI domain. The holding register changes again only at the next frame's
toggle, so every byte shows the state of one core cycle between bits 2 and 8.

Step budget and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

The step budget is in the section Step time. The ingress takes one record every two cycles, so the sustained
rate is 2.0 cycles per record. At 100 MHz that is one record every 20 ns, one per 64 transfers of 3.2 GT/s fail
capture.

Sizing
~~~~~~

``RANK_WIDTH`` was planned at 32, with 16 to 48 allowed after trial synthesis, to come nearest 31,000 cells.
The first synthesis of the whole chip gave 50,615 cells at 32, so the window was cut to 16, and clock gates in
place of hold multiplexers brought the chip to 32,655 cells (the trial synthesis record in runs/ has the counts).

The ranking of the section Pick in hardware replaces that window after design review finding S2. Its main
registers are the 16 column maxima (512 flip-flops), the listed columns of the step's codeword (136), the four
read-ahead entries of the row pass, the row list write buffer and the one-word buffer of the second build pass,
the eight block boundaries with their valid bits, and the codeword read stages. The window's 32 line
comparators, its comparison tree, its insertion multiplexers and its bound comparators are gone. Synthesis of
the chip with it (make synth, build/s2_impl) gave 32,288 cells, 30,300 of them logic cells with 7,802
flip-flops, against 32,414 cells and 7,565 flip-flops with the window (commit f552e16). The placed design missed
the 10 ns clock by 4.49 ns in the column maxima and by 2.2 ns at the row list's write slot, so both were
pipelined (commits e33b157 to f19da3b), which brought synthesis to 33,198 cells with 8,042 flip-flops and the
worst core path at placement to +0.33 ns (build/s3/flow).

In the statement of work's terms, where ranking time is list length over width, the new ranking has a width of
1 for the row list (the row pass), 1 for the column list after a build or a row step (the column pass) and 5
for the codeword read of a column step. The pick itself compares 17 candidates in one cycle. This is a
departure from the planned width of 16 to 48. The passes run under the recount sweep, whose 1,024 cycles are
longer than any list, and the two that follow the drain fit the step budget of the section Step time, so a
wider ranking would add comparators and multiplexers without shortening any step. The departure is listed as
an open item in signoff/pending.

RTL freeze
----------

The RTL is frozen at commit 3ef116b. The routed runs traced their setup misses to placement and clock
distribution (pad registers moved beside the wrong pads, unbuffered scan clock and ``test_mode`` nets), not to
logic depth, so none of them called for an RTL change. Coverage is held at 90% of lines and branches in CI from
the freeze on. A later RTL change needs a reason from a report, a design review finding or a failing test, and
its commit names that reason. These changes followed:

- the worst setup path of the final sign-off (-0.72 ns, the counter macros' enables) led to a register at every
  SRAM control input beside its macro and to copies of the candidate line (commits 633cbc8 to 19fa2da);
- design review finding S2 led to the ranking of the section Pick in hardware in place of the ranking window
  (commits 90ee29b to ee3e31c), pipelined for the clock after its placement (commits e33b157 to f19da3b);
- the netlist scan flush miss of runs 17 to 22 led to read data registers that take zeros in test mode (commit
  9da698e);
- the chains of run 28, which held 1,703, 1,954, 2,388 and 1,997 flip-flops (group 2 at 29.7% against the 24%
  to 26% of the section Scan), led to the column maxima control on group 0 (release 1.1);
- ECO 1 (section ECO 1) went into the sources, and the bench runs reset_in_frame, status_coherent and
  rebuild_bound, which fail on the RTL before the change (run 34), led to the frame arming of a chip reset inside
  an SPI frame, the status byte snapshot and the list build's first pass (release 1.3).

The RTL of release 1.3 is the one now frozen.

ECO 1: whole-step register
--------------------------

Release 1.2 is release 1.1 with one functional change, made on the routed database of release 1.1. The test
head budgets each region's analysis time from the register port. ``LAST_STEP``, ``MAX_STEP`` and the cycle field
of the step-end word leave out the list rebuild, which is the part of a step that misses the 1,100 cycles of the
section Step time, so release 1.2 adds a read-only register ``WHOLE_STEP`` at address 0x0F. Release 1.2 applied
the change as a patch to a copy of the RTL and an ECO script on release 1.1's database. The sources hold it from
release 1.3.

Function
~~~~~~~~

A whole step starts in the cycle after the previous step-end word. The first step of a region starts in the
cycle of its first pick, which follows the list build and the ranking passes after it. The step ends in the cycle
of its own step-end word, and both ends are counted. A rebuild made by the step's pick is counted, and so are
the cycles in which the sweep is held by a full queue. A rebuild after which no spare is committed ends in the
verdict, and the span from the previous step-end word to the verdict word then counts as a step as well, since
the test head waits through it.

``WHOLE_STEP`` holds the longest whole step of the steps that have ended since the last accepted region start:

- It is cleared when a region start is accepted, at the same edge as the region counters, and reads zero until
  the first step-end word of the region.
- It takes a new value in the cycle of the step-end word (or of the verdict word that ends a rebuild), when that
  step is longer than the value held.
- Contended steps count. The test head budgets the analysis time, which a held sweep lengthens, and bit 13 of
  each step-end word still tells which steps were held.
- Bits [12:0] hold the count, which saturates at 8,191. Bits [15:13] read zero.
- It is reset by a chip reset and by a soft reset, and reads zero while the core domain is in reset. A step that
  a reset cuts short never ends and leaves no value.
- A table-overflow region and a region whose first pick finds nothing have no step and no rebuild, and read
  zero.
- A BIST run and the clear passes leave it unchanged.

For a step without a rebuild the whole step equals the cycle field of its step-end word, as long as that field is
below its saturation at 2,047. The first step of a region never has a rebuild, because its pick finds a candidate
in any list that holds 256 lines with all spares left, and the pins do not show where it starts, so its length is
the cycle field too. For a step with a rebuild the register is the only place where the whole length is given.

The width follows from the longest steps. An uncontended step takes at most 7,978 cycles (section Step time), so
it stays 213 cycles below the saturation. Every rebuild reads the 1,024 row counter words in two passes of at
least 3,072 cycles each, so every step with a rebuild sets bit 12 (6,759 cycles in the bench run ``review``,
6,178 for a rebuild that ends in the verdict, run 34). A contended step can pass 8,191 cycles and then
reads 8,191. A column spare over a column with 4,096 multi-fail codewords, which the table holds because the
4,096 codewords of one codeword index fill every set exactly four times, sends 4,096 row updates and 4,096
column updates to the two counter pairs, each of which makes one read-modify-write every two cycles, so its
step takes about 8,500 cycles. With 13 bits every bit and the saturation are reached by some region. A wider
count would reach at most about 15,400 cycles, a step with that recount and a rebuild, and leave its top bit and
its saturation unreachable. The test head reads 8,191 as 8,191 cycles or more.

Implementation
~~~~~~~~~~~~~~

The counter and the maximum sit in the sequencer, which knows the step boundaries, and the register file reads
the maximum. Both units are clocked from group 2.

- ``whole_open`` is set in the first pick state after the count sweep, and cleared in the count sweep and the
  verdict state.
- ``whole_count[12:0]`` is set to 2 in the count sweep and in the step-end state, for the step-end state and
  the word's cycle, which the cycle field counts the same way. In any other cycle it counts up by one when the
  state is the pick state or ``whole_open`` is set, and the cycle is not the one after a step-end state
  (``step_skip``), unless it holds 8,191. In the step-end state it holds the step's length.
- ``whole_max[12:0]`` loads ``whole_count`` when it is larger, in the step-end state, and in the verdict state
  when ``whole_open`` is set and a rebuild has run since the last step-end word (``rebuilt``). It is cleared by
  ``ev_start``, the accepted region start that clears the region counters.
- The register file's read multiplexer gives ``{3'b000, whole_max}`` at address 0x0F, where release 1.1 gave zero.

The new registers load through enable multiplexers, not clock gates, so that their clock pins can join leaf nets
of the group 2 tree without a new branch.

Cones that change:

- new registers ``u_core.u_analysis.u_seq.whole_open``, ``whole_count[12:0]`` and ``whole_max[12:0]``, 27
  flip-flops, whose cones read the sequencer's state, ``step_skip``, ``rebuilt`` and ``ev_start``. Synthesis
  names the maximum's flip-flops ``u_core.stat_whole_step[12:0]``, after the wire that they drive;
- ``u_core.u_regs.spi_read_data[12:0]``, whose read multiplexer gains address 0x0F. Bits [15:13] read zero at
  0x0F in both releases, so their cones keep their function.

No other register changes its next state. The sequencer's state register, ``step_skip``, ``rebuilt`` and the
region start gain loads and no logic. ``wp_analysis`` gains the output ``stat_whole_step[12:0]`` to the register
file.

Expected cells. The 27 scan flip-flops; about 130 logic cells for the incrementer, the saturation, the compare
and the load multiplexers; the read multiplexer of ``spi_read_data[12:0]`` synthesized again, about 200 cells,
in place of the old one, about 200 cells that become dead and are removed; and a few hold buffers on the new
scan links. About 400 cells are added, 200 removed, and 600 nets routed again. The copy of run 31 gave 415 logic
cells and 27 flip-flops added, 175 dead cells removed, five leaf clock buffers, 713 changed nets, and about 1,200
fill cells taken out and 700 put back around the new cells. The ECO's goals bound the figures of the frozen check
from these counts with room for the timing repair: at most 1,600 cells added and 1,600 removed, 200 moved and
1,500 nets routed again.

Scan. The new flip-flops are on group 2 and join chain 2 where they sit, between two chain-2 flip-flops. Chain 2
goes from 2,023 to 2,050 of 8,069 flip-flops, 25.4%. The floor and ceiling become 1,937 and 2,097, so chain 0
(2,068) is 29 below the ceiling and chain 1 (1,954) 17 above the floor.

Clocks. The ungated group 2 leaves near the new registers, south of the column list macro, have 17 free sinks
under the fanout limit of eight, for 27 flip-flops. The new flip-flops are therefore split by position into
groups of at most seven, and each group hangs from a new leaf buffer of the tree's own kind (``sg13g2_buf_8``,
named ``eco1_clock_*``), whose input takes a free sink of the nearest leaf with no macro in between. The tree is
not built again, and its cells and places stay those of release 1.1. The new registers see one buffer more than
their neighbours, about 0.15 ns later, which delays only their own launches and adds hold margin to nothing that
the timing rounds do not repair. A first trial that joined each flip-flop to the nearest leaf with room picked
leaves across the column list macro, whose routes kept shorts to its Metal4 supply pins.

Timing of the new paths. All new paths start and end on group 2 in the core domain. The longest are the
incrementer with its saturation into ``whole_count`` (about 15 levels), the 13-bit compare into the load
multiplexers of ``whole_max`` (about 15 levels with the state decode), and the read path from ``whole_max`` through the read
multiplexer to ``spi_read_data``, which is as long as that of the other registers. Each is far below the 10 ns
period at the slow corner. In shift, each new link joins two flip-flops of group 2, which take the same scan
clock, so hold is that of the other links of chain 2, with hold buffers where the wire is short.

Kept from release 1.1. The ECO's sign-off configuration holds the start database to the outline, the ports, the
pins and their order (the pads and the pinout do not change), the placement of every cell that the ECO neither
adds nor removes, the clock tree, whose cells, places and sinks stay those of release 1.1 apart from the new
sinks, and the wires and vias of the power grid's TopMetal layers. Logic and netlist are not kept, because the
function changes. No item of the configuration holds the scan chain order, so the netlist scan flush and the
chain check of the ECO database stand for it.

Setup margin. Release 1.1 met setup by 0.0125 ns in ``func`` and ``bist`` at the slow corner, where release 1.0
had 0.192 ns. Its worst path runs from ``u_core.u_analysis.cols_left[3]`` through the compare ``multi >
cols_left`` of the count update to ``order_word[5]``, 30 levels and 9.04 ns of data. Three things cost it: a hold
delay cell (``hold18848``, 0.67 ns) on a segment that it shares with the other worst paths, weak drivers (a
``buf_1`` with eight loads and a 0.58 ns edge, a ``nand2_1`` with 74 fF and a 0.70 ns edge), and a launch from
the group 2 tree 0.33 ns later than the capture on group 1. Seven endpoints were under 0.1 ns, all on this cone
(``order_word[4:7]``, the second build pass's ``group[2]``) or at the write enable of table bank 2.

The ECO's timing rounds fix these where they arise. A delay cell on any setup path under 0.15 ns is taken out,
and hold repair then puts its delay on the short branch, which it may do only where setup keeps 0.1 ns. Setup
repair sizes the weak drivers and runs with a margin of 0.15 ns, 50 ps above the ECO's target of 0.1 ns, since
the changed nets are timed on placement estimates until the next extraction. The rounds stop when the extraction
of the last round's routes gives 0.1 ns of setup and no hold, slew or capacitance miss. Every start cell that the
rounds remove or move is named in the frozen table, and cells that they add take the prefix ``eco1_``.

Result (run 32). The ECO's route moved the worst path's slack to +0.0120 ns and opened a hold miss of -0.0141 ns
at the fast corner (``cand_valid`` to ``spare_addr[11]``). Its first timing round found four delay cells on setup
paths under 0.15 ns, ``hold18848``, ``hold18838``, ``hold19053`` and ``hold18365``, and took them out; setup
repair sized two cells up, and hold repair put two hold buffers in, where setup keeps 0.1 ns. The second
extraction gave setup +0.1377 ns in ``func`` and ``bist`` at the slow corner (worst endpoint the table bank 2 data
gate, from ``bypass_way[2]``) and hold +0.0005 ns at the fast corner, so the rounds stopped there. The path from
``cols_left[3]`` to ``order_word[5]`` no longer binds once ``hold18848`` is off it, so the weak drivers that it
passes (``fanout15010``, ``_44802_``) were not sized: repair sizes cells only on paths under its margin. The margin
comes from the layout, and the RTL keeps this path as it is.
