coefhold-01: updates and preloads held behind COEF packets, and the mend
=========================================================================

Release 2.3's coefficient unit placed an adaptation update only in a cycle
with no COEF packet held or committing, for a packet of any branch and
set. A packet for a set in the store stays held until its store job has
written it, 3 x LAGS + 2 cycles from its commit, and the parser committed
the next COEF packet in the cycle the held one was released. One-command
packets come every 2 fh_clk cycles (6.9 core_clk cycles), so with such
packets back to back a packet was held or committing in every cycle, and
no update was placed, on any branch, for as long as they came. The
preload of a branch (the write-back and load ahead of a set switch) was
kept out the same way by a stream of packets for that branch. The
requirement bounds the update interval at 90 x LAGS + 100 core cycles
with no exception for configuration traffic.

Fix
---

coef_held is one bit per branch, and the parser holds a COEF packet while
its branch's bit is set: while a packet is held, while an update waits at
the unit, and while the preload of the packet's branch is due or a
write-back or load of that branch runs. It took three forms (commits
c8b4676, 03ce9a7 and 0632f15); the first two failed in the unit probe
below.

- c8b4676 held a packet of the branch only in the cycle in which its
  preload was due to start. A stream of packets for the set in the
  shadow registers then kept the preload from its load: each packet that
  committed during the write-back was held to its end, landed in the
  shadow registers, made them dirty and started another write-back. One
  preload ran 500 write-backs (4,029 cycles at LAGS 2) until an update of
  another branch broke the loop. An update also waited up to
  12 x LAGS + 4 cycles: a packet held behind a load of its branch, then
  the update's own store job.
- 03ce9a7 held the branch's packets while its preload was due. A
  write-back or load can outlive that condition when the plan changes at
  a marker, and a packet committed then still waited behind it (41 cycles
  at LAGS 4).
- 0632f15 also holds them while a write-back or load of the branch runs,
  so a held packet never waits for the store of its branch.

Unit probe
----------

A random bench of ntc_coef alone (outside the repository, in the
project's simulator) drove updates with the RLS engine's handshake, COEF
packets committed as the parser commits them (a packet of branch b in the
first cycle with coef_held[b] at 0), power-state entries and lane reads
with markers in rounds, at LAGS 2, 3 and 4: 16 random seeds of 2,000,000
cycles, and 20,000-cycle sustained streams (a packet ready right after
each commit) into stored sets, into the shadow set and both. It measured
each update's wait at the unit, from its first cycle of upd_valid without
upd_ready to upd_ready, each packet's hold, and each preload from its due
condition to the end of its load. Data values were not checked, and
flush and scan_en stayed at 0.

.. list-table::
   :header-rows: 1

   * - unit
     - longest update wait (LAGS 2, 3, 4)
     - sustained stream
   * - release 2.3
     - 15,351 cycles in random traffic
     - one update placed in the 20,000 cycles, waits up to 23,460 cycles,
       10,633 commits while an update waited
   * - c8b4676
     - 28, 40, 52
     - shadow-set stream: preload held 4,029, 2,645 and 2,073 cycles
   * - 03ce9a7
     - 22, 31, 41
     - no hold without limit
   * - 0632f15 (release 2.4)
     - 22, 31, 40
     - no hold without limit; every preload completed

On 0632f15 the probe also measured a held packet released 7, 10 and 13
cycles after its commit, no commit while an update waited, and preloads
of at most 36, 55 and 67 cycles from due to the end of the load. These
are the figures that the interface and the specification now give, each
derived from the RTL: an update waits at most 9 x LAGS + 4 cycles (22, 31,
40: a load of its branch that started the cycle before it came, 3 x LAGS
+ 3, then its own store job, 6 x LAGS), a held packet is released within
3 x LAGS + 1, a preload takes at most 18 x LAGS + 7 (43, 61, 79), and each
COEF packet or store job that meets an update adds at most 6 x LAGS.

Cases
-----

Two cases of the testbench, generated from the model, which holds a COEF
packet's store job and an update behind it for these cases only. Each
was run on release 2.3's RTL (commit 24c1768) and on the final RTL (commit
0632f15) in the project's simulator at the default seed and clocks.

.. list-table::
   :header-rows: 1

   * - case
     - release 2.3
     - release 2.4
   * - coefburst (``+test=workload``): full rate, every branch adapting,
       bursts of 12, 18, 24 and 24 one-command packets into stored sets
     - FAIL, 13 update intervals over 280 cycles, the longest 407 (branch
       1, words 1778 and 1852); the burst of 12 gave 302 on branch 2
     - PASS, interval 253 on every branch
   * - switchburst (``+test=sets``): eight set switches, each while a
       stream of packets for its branch runs from the entry's commit past
       the marker
     - FAIL, 526 residuals, each group from its marker sample on
     - PASS

Generated at LAGS 3 and 4 (the package copied with another LAGS),
coefburst gave the longest interval 494 and 671 cycles on release 2.3's
RTL and 303 and 374 on release 2.4's (limits 370 and 460); both runs of
release 2.4 still ended BENCH FAIL on flag counts, since the model's
engine timing is that of LAGS 2 (the workload case fails the same way when
generated at LAGS 3). The sign-off list's 33 other runs pass on every
form of the mend, with the locked cases unchanged.

Two variants of coefburst generated outside the repository, with two
bursts of 150 and two of 200 packets (streams of about 770 and 1,020 ns,
four to five update intervals), gave the same longest interval, 253
cycles, on release 2.4's RTL (BENCH PASS): the few cycles by which a held
packet delays each update are absorbed by the engine's schedule. No case
combines such a stream with set switches and updates of stored sets at
full rate.
