completion-01: the longest time from a flag to the completion of its update
============================================================================

The interface (section Adaptation flag) bounds the time from a flagged
sample to the completion of its update at any input rate. This record
gives the derivation from the RTL of commit fa82f99 (the RTL of release
2.3) and the runs that were made beside it. Times are core_clk cycles,
counted at the lane from the flagged sample (lane cycle 1) to the cycle
of ``done_valid``, the first cycle in which the branch's next sample can
carry the flag. J = 9 x LAGS is the length of a G, P or reload job, and
TERMS = 3 x LAGS the number of terms.

Schedule of one update
----------------------

Read from the RTL (ntc_lane, ntc_snapshot, ntc_rls) and seen in traces of
the engine at LAGS 2, 3 and 4:

- Alone, the G job of an update starts 13 cycles after its flag (the
  lane, the queue's write and read, and the next slot's checks). A
  snapshot arriving from the lane holds the queue's read for 2 cycles.
- The sequencer runs one job at a time to its end: G (J cycles), ALPHA (2),
  K (2), DW (3), P (J) or a reload (J); the next job can start in the
  cycle after the last one's end. When several are ready it starts DW,
  then P, K, a reload from the mid slot, ALPHA, G and last a reload from
  the next slot. G and P also wait for the writes of a P or reload job in
  flight and start no earlier than the 9th cycle after its last issue; a
  reload from the next slot does not wait for them.
- After G: 12 x LAGS + 9 cycles to ALPHA (accumulation, the reduction of
  the TERMS terms). ALPHA to K: 31 cycles (alpha sum, reciprocal one bit a
  cycle). K to DW: 8. DW to P: 4. P to completion: J + 10.

Alone an update completes 21 x LAGS + 75 cycles after its flag: 117, 138
and 159 at LAGS = 2, 3 and 4.

Derivation
----------

1. Ahead of it. The lane keeps at most one snapshot outstanding per
   branch, so at most three updates are ahead of a flagged sample's update
   U, one of each other branch. The queue, the next, front, mid and back
   slots keep the order of the snapshots.
2. Base. Three ordinary updates A1 to A3 taken in the three lane cycles
   before U, with no snapshot after U, give U's completion B cycles after
   its flag. Back to back, two completions are spaced by the P job of the
   first (J + 1 cycles to the second's ALPHA), ALPHA to K of the second
   (31, or J + 8 where the G job of a third update holds K longer) and 12
   from that K to the second's P. A1 completes 3 cycles later
   than alone (the queue writes of A2, A3 and U), and at LAGS = 4 another
   9 (G of A2 holds K of A1). B is A1's time, plus the three spacings,
   less the 3 cycles by which U's flag follows A1's.

   .. list-table::
      :header-rows: 1

      * - LAGS
        - A1 (from its own flag)
        - spacings A1-A2, A2-A3, A3-U
        - B
      * - 2
        - 120
        - 62, 62, 62
        - 303
      * - 3
        - 141
        - 75, 75, 71
        - 359
      * - 4
        - 171
        - 93, 93, 80
        - 434

   An update ahead that was taken earlier has gone further, a hold takes
   no job, and a reload one job of J cycles, against 2 J + 7 and the
   reciprocal of an ordinary update; with no snapshot after U, no choice
   of the kinds and flags of the three ahead exceeded B in the search
   below.
3. Snapshots after U. They reach the engine only behind U, so they can
   delay U, or an update ahead of it, only by holding the sequencer when
   one of their jobs becomes ready, or by their writes in flight:

   - G: a G job needs the front slot, which U leaves at its ALPHA. After
     one such G the front holds that update until its ALPHA, which waits
     for U's DW and then for the reduction (3 x LAGS + 4 cycles), and by
     then U's P is ready and goes before G (which also waits for writes
     in flight). At most one G; it holds a job that becomes ready in the
     cycle after its start J cycles.
   - Reloads, from the next or the mid slot: a reload sets P to the
     initial matrix, from which the branch's next update holds or is
     ordinary (its alpha exceeds L, the forgetting factor in matrix units, by at least the sum of the squares of
     the terms' components, so no reload on alpha), and a pending reload
     is set only by an ordinary update that completes, which no update
     behind U does before U. So each other branch reloads at most once in
     U's time: at most three reloads, each holding a job at most J + 7
     cycles (its job, then its writes in flight before a P or G).
   - ALPHA of the update after U: at most 2 cycles (it can start in the
     last cycle that U's P waits for writes in flight).
   - Holds take no job.

   Each of these holds the sequencer once; a job that holds it d cycles
   longer moves U's completion by at most d. This step is an argument
   over the schedule, not a proof for every order of events; the search
   below is its check.
4. Report. The engine reports one completion a cycle, the lowest branch
   first, so U's report can wait 3 cycles for those of the other three.

N = B + 3 (J + 7) + J + 2 + 3 = B + 4 x J + 26: 401, 493 and 604 at
LAGS = 2, 3 and 4.

Search of the engine's schedule
-------------------------------

A probe bench, outside the repository, held ntc_snapshot and ntc_rls of
commit fa82f99 in the project's simulator at LAGS 2, 3 and 4. It drove
the queue as the lane does (snap_coming and snap_valid 6 and 7 cycles
after the take, one take a cycle, one snapshot outstanding per branch,
the next taken a chosen number of cycles after ``done_valid``, 0 the
earliest), accepted each coefficient change in the cycle after its offer
(the coefficient unit with no configuration traffic), and gave each
snapshot a kind: ordinary (terms of some hundred LSB), hold (zero terms at
ENERGY_FLOOR 0), reload pending (the engine's pending flag forced for the
branch) or reload on alpha (the alpha sum forced to 0 in its last cycle),
a reload only after an ordinary update of the branch since its last
reload. It recorded each update's time from take to ``done_valid``. A
mutation search kept the 60 schedules with the longest time, and each
generation filled up to 3,000 (or 2,000) schedules with mutants of them and
new random ones.

.. list-table::
   :header-rows: 1

   * - search
     - LAGS 2
     - LAGS 3
     - LAGS 4
   * - one snapshot per branch (2 searches of 25 generations at each
       LAGS; longest found, equal to B)
     - 303
     - 359
     - 434
   * - up to eight snapshots per branch (at each LAGS four searches of 40
       generations and four of 80, 3,000 schedules a generation; longest
       found)
     - 382
     - 471
     - 575
   * - derived bound N
     - 401
     - 493
     - 604

The longest at LAGS = 2 (382): branches 0 to 2 take at 4, 5 and 6 and
branch 3 (U) at 7. After their completions, branch 0 holds and reloads,
branch 1 holds, reloads, holds and takes an ordinary snapshot, and branch 2
holds and reloads: the reloads of branches 0 and 1 hold K and DW of
branch 2 (18 cycles each and 3 of writes), the G of branch 1 holds K of
U (18), and the reload of branch 2 holds DW of U (18 and 3). That is
three reloads and one G, as step 3 counts.

The lane's pacing (section Snapshot of the specification) was not
modelled: the search took any schedule with one snapshot outstanding per
branch, which includes every schedule the lane makes. A cvt reset was not
searched: an update kept at a flush finishes within its P job and writes
(at most J + 10 cycles), and the snapshots of the new epoch that could
meet it are the first three, whose updates have at most two ahead.

Configuration traffic
---------------------

Read from the RTL (ntc_coef, ntc_parser): the coefficient unit takes an
offered change only in a cycle in which no COEF packet is held and none
commits, and, for a set that is not in the active registers, only when
no write-back, load or store job of the branch runs. A COEF packet for a set in the store is held
from its commit until its store job has written its words, TERMS + 2 cycles
(8, 11 and 14), longer while a write-back or load of its branch runs. The
parser commits the next COEF packet in the cycle the held one is
released. A packet of one COEF command is two beats, 2 fh_clk cycles or
6.9 core_clk cycles at the nominal clocks, shorter than TERMS + 2, so with
such packets back to back the next one always waits when the held one is
released, and no cycle is free for a change. A write-back or load of a
branch whose change waits does not start, so store jobs of the branch
alone hold a change for a bounded time; a stream of COEF packets holds it
for as long as it lasts.

Runs at LAGS = 2, with the locked testbench in the project's simulator and
a probe bound into ntc_rls and ntc_lane (outside the repository): the
fronthaul stream of the case pacing with COEF packets for set 15 of branch
0 inserted ahead of its beat 300, a sample packet header.

.. list-table::
   :header-rows: 1

   * - inserted packets
     - longest wait of a change
     - longest flag to completion
   * - 150 of one COEF command
     - 1,199
     - 1,427
   * - 300 of one COEF command
     - 2,399
     - 2,627
   * - 150 of two COEF commands (3 beats, 10.4 core_clk cycles)
     - 15
     - 248

Each of these runs ended in BENCH FAIL, since the expected residuals of
pacing do not fit the changed stream; only the probe's figures were read.

Not done
--------

No formal proof of the bound: step 3's one-for-one delay is an argument
checked by the search, and the search can miss a schedule. The COEF
stream was run at LAGS = 2 only; at LAGS = 3 and 4 the hold follows from
the same RTL with a longer store job. The probe benches and the changed
case are not kept in the repository.
