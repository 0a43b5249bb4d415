Run 36: release 1.3 rebuilt from an empty build folder
======================================================

``make signoff THREADS=8`` in a clean clone of commit efe1e7f, whose design, flow, constraints, bench and sign-off
configuration are those of the release commit 43b0183 (the commits between change only documents, run records and
views). The build folder was a new empty folder, so every stage ran: synthesis, the flow to the GDS, the sign-off
command and the own checks. The run started at 12:46 and ended at 17:26 (280 minutes): synthesis took 1 minute, the
flow to the final database 114 minutes (global route 23, detailed route 30, three ECO rounds 37), and the sign-off
command 9,327 s, most of it DRC.

Rebuilt databases
-----------------

Each stage's database has the sha256 of run 35's (first 12 digits):

.. list-table::
   :header-rows: 1

   * - file
     - run 36
     - run 35
   * - 1_synth.v
     - c2708feb3e9c
     - c2708feb3e9c
   * - 4_cts.odb
     - b341a0e24a90
     - b341a0e24a90
   * - 5_2_route.odb
     - 882a934ca186
     - 882a934ca186
   * - 5_3_eco.odb
     - 382846b93f3b
     - 382846b93f3b
   * - 6_final.odb
     - 59be69d33b6c
     - 59be69d33b6c

The floorplan, grid, global placement and placement databases match as well. Two files differ: 5_1_global_route.odb
(bbaf080a91ae against 0e9bb5d972dd; the detailed route that reads it gives the same database, and the two runs' files
were not compared further), and the SPEF, whose only differing line is its ``*DATE`` header. The final DEF is the
same byte for byte. The GDS carries the time it was written and was not compared.

Sign-off
--------

The sign-off command's last line::

    SIGNOFF OPEN windowpane_ra (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The check lines of the sign-off command's log (build/signoff_full.log), as printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  placement    3 of 3 items passed, 128 s
    PASS  antenna      1 of 1 items passed, 143 s
    PASS  crossings    14 of 14 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 225 s
    PASS  grid         11 of 11 items passed, 887 s
    PASS  parasitics   3 of 3 items passed, 924 s
    PASS  electrical   37 of 37 items passed, 925 s
    PASS  slack        72 of 72 items passed, 1135 s
    PASS  corners      18 of 18 items passed, 1145 s
    PASS  bench        18 of 18 items passed, 1779 s
    PASS  exceptions   3 of 3 items passed, 2312 s
    PASS  clocks       29 of 29 items passed, 2312 s
    PASS  constrained  33 of 33 items passed, 2314 s
    PASS  coverage     3 of 3 items passed, 2316 s
    PASS  sdc          41 of 41 items passed, 2316 s
    PASS  routing      4 of 4 items passed, 2419 s
    PASS  macros       19 of 19 items passed, 2514 s
    PASS  gatesim      24 of 24 items passed, 3214 s
    PASS  power        4 of 4 items passed, 3580 s
    PASS  ir           2 of 2 items passed, 4124 s
    PASS  rtl          6 of 6 items passed, 4136 s
    PASS  lvs          27 of 27 items passed, 4195 s
    PASS  mutants      2 of 2 items passed, 4672 s
    PASS  drc          3 of 3 items passed, 9327 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s

The item record, not applicable in run 35, whose ``--record`` wrote runs/signoff.csv, passes here (24 of 24 against
runs/signoff.csv). Figures as printed: setup slack +0.069265 ns, hold slack +0.000578 ns, cell area 9.1415e+05 um2,
power 55.603 mW; slack 72 of 72, DRC 3 of 3 (9,327 s), LVS 27 of 27, mutants 2 of 2 items (own bench 80.0%),
coverage 99.5% of lines and 99.2% of branches by the design's own bench, bench 18 of 18, gatesim 24 of 24. The
goals item stays open on the step goal alone (6,759 cycles against 1,100, signoff/pending).

Own checks, in the same ``make signoff``: utilization 52.13%, 1,926 hold buffers (3.42%), insertion 1.82 to 2.82 ns
at the slow corner, 0 of 44,924 nets above Metal5, SPI INPUTS PASS, STATUS CROSSING PASS, IR DROP PASS (worst
0.39%), SCAN FLUSH PASS (chains 2061/1992/2054/1997), BIST NETLIST PASS, XCHECK PASS (3,261 checks), and STEP TIME
FAIL as listed, which makes ``make signoff`` end with an error, as in run 35.

runs/layout.png and runs/placement.png, made from run 35's final database, show this one, which is the same byte
for byte. Not run: ``make handoff`` and new pictures from this database; ``.ci/run``.
