Lijiang-NTC specification
=========================

Lijiang-NTC removes the transmit signal of a co-sited neighbor operator
from the four receive branches of a 4T4R radio unit. The neighbor's
baseband arrives on the fronthaul stream ahead of its arrival over the
air. It is held in an alignment buffer, delayed per branch by an integer
and a fractional delay, and expanded into memory-polynomial basis terms.
One canceller lane, shared by the four branches, weights the terms with
the branch's coefficients and subtracts the sum from the received
sample. An RLS engine adapts the coefficients from decimated snapshots.
The block is one flat level, ``ntc``, in ASAP7 with core_clk at 1.35 GHz.
What is seen at the ports is in the interface page; this page gives the
structure and the arithmetic, bit for bit, from which the reference
model (``model/``) and the RTL are both written. The page describes
release 2.4. The section Earlier releases says how the earlier releases
were made and where releases 1.3 to 2.0 behaved differently.

Sizing parameter
----------------

``LAGS`` in ``ntc_pkg`` is the memory depth, 2 to 4. It is set to 2,
the depth whose synthesized cell count lay nearest the planned 85,000
(111,161 cells at LAGS = 2 and 152,005 at LAGS = 3 in the first
synthesis; 99,680 and 134,783 after the area recovery of release 1.2,
recorded in runs/), so the block has 6 terms, 18 lane multipliers, two MACs, four matrix
banks and five snapshot banks: 26 macros in all. There are
N = 3 x LAGS terms: orders 1, 3 and 5 at lags 0 to LAGS - 1. Term j has
lag j / 3 and order index j mod 3 (0 for x, 1 for x|x|^2, 2 for
x|x|^4). The lane has 9 x LAGS real multipliers, the RLS engine LAGS
complex MACs and 2 x LAGS matrix banks.

Memory access
-------------

Each macro is accessed in exactly the cycles in which its chip enable is
1 (for a FIFO register file, its read or write enable), and the clock of
every macro pin is gated by that enable, on ``cvt_clk`` and ``fh_clk`` as
on ``core_clk`` (the clocking page, Clock gates). An idle macro therefore
sees no clock edge and keeps its read output from the last access. Every
unit takes a macro's read data in the cycle after the access and never
later, so the gating changes no result. A macro model may show its read
output as unknown after a cycle without an access.

Register groups that load only now and then are gated by their load
condition. The stage registers of the lane, the basis generator, the fine
delay and the lag window's output are gated by the valid tag of the data
that they load, so in a cycle without a sample they hold their last value
where an ungated stage would load one. No reader uses a stage's value in a
cycle in which its tag is 0, so the holding changes no result.

Notation
--------

All arithmetic is on two's complement integers. ``a >>> k`` is an
arithmetic shift right (rounding toward minus infinity). ``satW(a)``
clips a to the range of a W-bit signed number. ``sym16(a)`` clips a to
-32,767 to 32,767, the 16-bit range without -32,768. ``rnd(a, k)`` is
``(a + 2^(k-1)) >>> k``. A complex value has a real (I) and imaginary
(Q) part of the same width. A product is always formed exactly, at full
width, before any shift.

Data path
---------

Every core cycle at most one branch sample enters the lane. The
scheduler rotates through branches 0 to 3. For branch b and sample time
n it first runs the reference pipeline (alignment buffer read, fine
delay, basis), and reads receive FIFO b when the basis terms reach the
lag window, so that the lane itself has a fixed length.

.. list-table::
   :header-rows: 1

   * - cycle after the receive FIFO read
     - stage
   * - 0
     - read enable and address to receive FIFO b
   * - 1
     - receive word registered, slot marker decoded, coefficient set chosen
   * - 2
     - N basis terms and N coefficients registered at the multiplier inputs
   * - 3, 4
     - 3 x N real multipliers in two stages
   * - 5, 6
     - complex recombination and the N-term adder tree
   * - 7
     - residual rounded and saturated
   * - 8
     - residual written to residual FIFO b

The residual of a sample is written at most 9 core cycles after its
receive FIFO read. The lane above takes 8, and the testbench's checker
measures 8 on every sample of the workload and saturate runs
(receive_to_residual_cycles).

Alignment buffer
~~~~~~~~~~~~~~~~

Four banks of 256 x 32, bank = address[1:0], row = address[9:2],
address = sample time mod 1,024. One valid bit per entry is kept in
flip-flops. An entry is valid only while it holds the sample whose time
lies in the window [oldest, oldest + 1,023] and maps to its address;
when the window moves on, the entries that leave it are invalidated, one
every second core cycle, before the parser may write their addresses
again. That is faster than the window moves in normal operation (one
sample in 5.5 core cycles), so it only lags after a large change of
COARSE or INT_DELAY, and a payload write must then lie inside both the
window of oldest and that of the invalidation base. An invalid entry
reads as zero, and so does a read whose time lies outside the window.
Until the base has followed a move of the window, the entries that the
move took out of the window stay valid; a later move that brings such an
entry back into the window before the base has passed it finds it still
valid. Two configuration packets that move the window by k and then back
are therefore to land at least 2 k core cycles apart, and more while
samples are being issued, since the window moves on with each sample.

For branch b and sample time n (n >= 1), the lane needs
x[n - COARSE - INT_DELAY_b - k] for k = 0 to 3. The fine delay unit
keeps the last four samples read for each branch, so each issue reads
one new sample, m = n - COARSE - INT_DELAY_b, from one bank. The other
three banks are free for payload writes in that cycle. After a change
of COARSE or INT_DELAY_b, or after a cvt reset, the history holds
samples from before the change for three samples of that branch; those
samples are computed with it as it is.

A configuration packet commits in one core cycle c, and the fields that
it sets hold from cycle c + 1. The parser stays in its commit state, and
the packet does not commit, while a payload beat taken before it is still
to be written, that is while the parser's write register holds a beat or
the buffer's two-entry write queue is not empty. A beat leaves the queue
in the first cycle in which both of its samples lie inside the window
and no read uses either of its banks; reads block one bank pair for at
most eight cycles in a row, because the banks read for one branch step
on with each sample. The buffer receives a read in cycle r, one
cycle after the scheduler issues it, and takes the read's sample time from
the configuration of cycle r - 2. After a window commit, the commit of a
packet that holds a COARSE or a DELAY command (even one that writes the
value already held) or an ENABLE command whose BRANCH_EN differs from the
one staged before it, reads are judged as follows:

.. list-table::
   :header-rows: 1

   * - cycle in which the buffer receives the read
     - result
   * - r <= c - 1
     - judged by the configuration before the commit
   * - r = c, c + 1 or c + 2
     - zero, as for a sample outside the window
   * - r >= c + 3
     - judged by the configuration after the commit

A zero read enters the branch's history as any other read does. At most
three reads, one a cycle, are blanked by one commit. Any other packet
changes none of COARSE, INT_DELAY and BRANCH_EN, and blanks no read. The
invalidation base takes no step in cycle c + 3, so it follows only the old
and the new oldest. The fine delay takes the new FRAC_DELAY for reads that
the buffer receives from cycle c - 1 on, and the lane the new BRANCH_EN for
samples whose read the buffer receives from cycle c - 10 on, since a
sample reaches the lane some ten cycles after its read. A payload beat
taken up to cycle c + 3 is judged against the old window.

Fine delay
~~~~~~~~~~

With history h0 = x[m], h1 = x[m-1], h2 = x[m-2], h3 = x[m-3] and
f = FRAC_DELAY_b, the interpolated sample is, per component,

    y = sat16(rnd(c0(f) h0 + c1(f) h1 + c2(f) h2 + c3(f) h3, 14))

with the cubic Lagrange coefficients for a delay D = 1 + f/16 from h0,

    c0 = -(D-1)(D-2)(D-3)/6,  c1 = D(D-2)(D-3)/2,
    c2 = -D(D-1)(D-3)/2,      c3 = D(D-1)(D-2)/6,

each taken as round(c x 16384) to a 16-bit signed integer. For f = 0
this is c = (0, 16384, 0, 0), so y = x[m-1] exactly. The total delay
from reference to receive sample is COARSE + INT_DELAY_b + 1 + f/16.
The table is generated by ``model/fine_delay_table.py``.

Basis
~~~~~

From y = (I, Q), 16 bits each::

    p2 = rnd(I*I + Q*Q, 15), then min(p2, 65535)    unsigned, |y|^2
    p4 = rnd(p2 * p2, 16)                            unsigned, |y|^4
    b0 = y
    b1 = (sat16(rnd(I * p2, 16)), sat16(rnd(Q * p2, 16)))
    b2 = (sat16(rnd(I * p4, 16)), sat16(rnd(Q * p4, 16)))

A sample that is zero gives three zero terms.

Lag window
~~~~~~~~~~

For branch b the lag window holds the basis sets of the last LAGS
samples of b. Term j of sample n is phi_j = b_(j mod 3) of sample
n - j / 3 of that branch. After a reset, and for samples before the
origin, missing history is zero. The samples before the origin have a
zero reference, so their basis sets are zero.

Canceller lane
~~~~~~~~~~~~~~

With phi_j = (a_j, b_j) and the coefficients w_j = (c_j, d_j), all 16
bits, each complex product uses three real multipliers:

    k1 = c_j (a_j + b_j),  k2 = a_j (d_j - c_j),  k3 = b_j (c_j + d_j)
    P_j = (k1 - k3, k1 + k2) = phi_j w_j

The sums S = sum over j of P_j are exact (38 bits are enough), and the
residual is, per component,

    res = sym16(r - rnd(S, 13))

where r is the receive sample. The lower bound is -32,767 so that the
next stage can negate every cancelled residual without overflow. For a
disabled branch, or a sample at or before the origin, res = r bit for
bit, -32,768 included.

Coefficient sets
----------------

Each branch has 16 sets of N coefficients, 16-bit complex with 13
fraction bits. The lane reads only the active registers of the branch.
Each branch also has shadow registers, and its store bank (256 x 32) holds
every set at address SET x 16 + TERM. Exactly one copy of a set is
current: the active registers if the set is active, else the shadow
registers if they hold it, else the store.

After a core reset set 0 is active on every branch and the shadow
registers hold no set. Power-state entries wait in a four-entry queue.
The origin counts as marker 0 but switches nothing; entries take effect
from marker 1 on, and an entry for slot 0 is late at marker 1. Ahead of each marker the
unit finds the entry that will be due at the next marker and, if its set
is neither active nor in the shadow registers, writes the shadow
registers back to the store (when they were changed) and loads that set
into them. At the marker sample of branch b (cycle 1 of the lane) the
active and shadow registers of b swap, so the marker sample is the first
one computed with the new set. The swap waits while a write-back or load
of the branch runs and while a COEF packet for the set that it brings in
is held; a store job of the branch and a packet held for another set do
not delay it. If the swap cannot take place at the marker, it takes
place at the first branch-b sample after it can.

An entry that commits at least 12 + 18 x LAGS core cycles (48 at
LAGS = 2) before the marker sample of a branch enters the lane takes
effect at that marker. That is the longest time from the commit to the
set's arrival in the shadow registers: the branch's single-port store
bank serves one job at a time, and a COEF packet held for a set in the
store (N cycles) and an update of a stored set (2 N), which can itself
wait N + 1 cycles for a COEF packet of another branch, can come before
the write-back (N) and the load (N + 3), with N = 3 x LAGS. COEF packets
of the branch that come later wait at their commit until the load has
ended.

A COEF packet for a set in the active registers, or in the shadow
registers while they hold a valid set and no write-back or load of the
branch runs, is written into those registers at the clock edge that
ends the commit cycle, at which the parser loads the other fields, so
the lane reads the new words from the first sample that reads the new
BRANCH_EN and ADAPT_EN. A packet for any other set is held, and a store
job of its branch, which starts at once, writes it into the store. A
packet with COEF commands does not commit while an earlier one is held,
while an adaptation update waits at the unit, or while the preload of
its branch is due or a write-back or load of the branch runs. So no
packet overwrites a held one, every packet's words take effect with its
other fields, and packets sent back to back cannot keep an update or a
preload waiting for as long as they come. An adaptation update carries
its set index and is added, with saturation to 16 bits, to the current
copy of that set. It waits while a packet is held.

RLS engine
----------

For each snapshot of branch b the engine computes, with u the snapshot's
basis terms and e its residual,

    g = P u,  alpha = lambda + u^H g,  k = g / alpha,
    w = w + conj(k) e,  P = (P - k g^H) / lambda

where P is the branch's inverse correlation matrix and lambda = 1 - 2^-s
(s = LAMBDA_SHIFT of branch b). The estimate is w^T phi, which is why the
update uses conj(k).

Each branch has its own LAMBDA_SHIFT. The four branches couple to the
neighbor's transmitter through different antenna paths, whose coupling
changes at different rates, and a separate forgetting factor lets a
steady branch average over a longer window while another tracks faster.

Snapshot
~~~~~~~~

A snapshot is taken from the branch-b sample that carries res_update[b]
(the first branch-b sample after the previous update of b completed),
and only while ADAPT_EN[b] is 1. It holds u_j = phi_j >>> 2 (14 bits per
component), e = res >>> 4 (12 bits per component) and the index of the
set that the sample used. After reset and after ADAPT_EN[b] rises, the
next branch-b sample is taken (a first snapshot), and after a completed
update the next branch-b sample is taken, each with the exceptions below.
A snapshot is outstanding from its take until its update completes; a
completion in the same cycle already counts.

Taken at once, the fourth of four snapshots on neighbouring samples would
wait for three whole updates and the fill of the engine, and its update
would complete about 305 cycles later, over the interval limit. Two
holds therefore spread the takes:

- A first snapshot is held back while three snapshots are outstanding,
  whatever the input rate. A branch is held from the first of its
  samples that its first snapshot is refused. At each completed update,
  when no ticket is pending, the lowest-numbered held branch gets a
  ticket. A branch with a ticket takes its next sample whatever the
  count, and a branch armed by a completed update takes no sample while
  another branch holds a ticket.
- Any other snapshot is held back while three snapshots are outstanding
  and each of the three was taken fewer than 64 core cycles ago, its age
  counted from lane cycle 1 of its sample. The branch stays armed. The
  first branch so held gets the pass, unless another branch holds it,
  and keeps it until it takes a snapshot. While two snapshots are
  outstanding, both younger than 64 cycles, a branch armed by a completed
  update takes no sample if another branch holds the pass, so that the
  third young snapshot is the pass holder's. The pass holder itself is
  held while the three are outstanding and young. The age limit is 64 at
  every LAGS from 2 to 4.

At full rate the oldest outstanding snapshot is about 186 cycles old
when a branch takes its next one, so neither hold acts in the steady
state. After hold updates, or when receive words resume after every
update has completed, at most three snapshots are taken together, and the
fourth waits until the oldest of them is 64 cycles old or one completes.
When every update completes between two receive words and all four
branches adapt, branches 0 and 1 take a snapshot in every word and
branches 2 and 3 in every second word.

An ADAPT_EN rise while a snapshot of the branch is outstanding neither
arms the branch nor makes it first. The branch is armed when that update
completes, as after any other update, so it never has two snapshots
outstanding. A cvt reset arms every branch and makes it first, and
clears the outstanding, held, ticket and pass state; an update still in
the engine then reports no completion (the section Schedule). The hold
and the ticket of a branch are cleared when its ADAPT_EN bit falls or its
own update completes, the pass when its ADAPT_EN bit falls or it takes
a snapshot, and a ticket is given only to a branch whose
first snapshot is still to be taken.

The 32 x 46 banks of the queue, (28 x N + 24) / 46 rounded up (five at
LAGS = 2), hold the 28 x N + 24 bits of one snapshot at one address (192 at
LAGS = 2); branch and set tags are kept in flip-flops. At most one snapshot per branch is outstanding, so at most
four are queued, and the engine takes them in the order in which they
were written. Ordinary updates complete in the order of their snapshots;
a hold update or a reload can complete ahead of an ordinary update taken
before it.

Matrix storage
~~~~~~~~~~~~~~

P is Hermitian; only its upper triangle is stored, in 34-bit words with
20 fraction bits. The words of one branch are numbered q = 0 to N^2 - 1
in this order: for i = 0 to N - 1, first the diagonal (i, i), then for
each j = i + 1 to N - 1 the real and then the imaginary part of P_ij.
Word q lives in MAC bank q mod LAGS, at address 64 b + q / LAGS. Each
MAC bank is a pair of 256 x 34 macros (copy 0 and copy 1); a flip-flop
per branch says which copy is current. An update reads the current copy
and writes the new P into the other one, then flips the bit.

The initial matrix is delta I with the diagonal word D0 = 2^26
(delta = 64), all other words 0.

Update arithmetic
~~~~~~~~~~~~~~~~~

Let L = 2^20 - 2^(20 - s), the forgetting factor in matrix units, where
s is the LAMBDA_SHIFT of the snapshot's own branch.

The engine takes that branch's LAMBDA_SHIFT and the ENERGY_FLOOR when it
reads the snapshot from the queue, and holds both for the whole update.
A configuration packet that commits after that read changes only the
later updates of the branch.

1. Hold. If E = sum over j of (``|u_j.I| + |u_j.Q|``) is at most
   ENERGY_FLOOR, the update is a hold update: nothing changes, and a
   pending reload stays pending.
2. Reload. If the branch has a reload pending, P is set to the initial
   matrix (written into the other copy, which then becomes current), w
   is unchanged and the pending flag is cleared.
3. g. For every stored word W, with products taken exactly and each
   shifted on its own, ``t(x, y) = (x * y) >>> 13``:

   - diagonal (i, i): g_i.I += t(W, u_i.I), g_i.Q += t(W, u_i.Q)
   - real part of (i, j): g_i.I += t(W, u_j.I), g_i.Q += t(W, u_j.Q),
     g_j.I += t(W, u_i.I), g_j.Q += t(W, u_i.Q)
   - imaginary part of (i, j): g_i.I += t(-W, u_j.Q), g_i.Q += t(W, u_j.I),
     g_j.I += t(W, u_i.Q), g_j.Q += t(-W, u_i.I)

   The accumulators are 40 bits with saturation; for 34-bit words and
   14-bit terms the sums cannot reach the limit, so the order of the
   additions does not change the result. Then gq_i = sat34(g_i).
4. alpha. A = L + sum over i of (t(gq_i.I, u_i.I) + t(gq_i.Q, u_i.Q)),
   exact. If A <= L, a reload is made now in place of the update, exactly
   as in step 2, which also clears a pending reload. For s from 5 to 12,
   A > L gives 2 <= z <= 20 in step 5, so the shift of step 6 stays in
   range.
5. Reciprocal. z = the number of leading zeros of A in 40 bits,
   d = (A << z) >> 22 (18 bits, 2^17 <= d < 2^18), and
   r = floor((2^35 - 1) / d), an unsigned 18-bit number computed by a
   restoring divider, one quotient bit per cycle.
6. k. k_i = sat34((gq_i * r) >>> (37 - z)), per component.
7. w. For each term j, with k_j = (a, b) and e = (c, d):
   dw_j.I = rnd(a c + b d, 18),  dw_j.Q = rnd(a d - b c, 18),
   and the coefficient unit sets w_j = sat16(w_j + dw_j) per component
   (the engine sends sat18(dw_j), which gives the same result). The
   change is rounded, not truncated, because a truncation bias of half an
   LSB per update builds up to about 2^(s-1) LSB of coefficient error.
8. Block shift. G = the largest of ``|gq_i.I|`` and ``|gq_i.Q|`` over all i,
   v = the number of bits of G (0 for G = 0), SG = max(0, v - 18), and
   gs_i = gq_i >>> SG per component (19 bits).
9. P. For every stored word W of (i, j) (i = j for the diagonal):

   - real part or diagonal: c = (k_i.I gs_j.I + k_i.Q gs_j.Q) >>> (20 - SG)
   - imaginary part: c = (k_i.Q gs_j.I - k_i.I gs_j.Q) >>> (20 - SG)
   - D = W - c, and the new word is sat34(D + (D >>> s)).

   If a new diagonal word is 2^32 or more, or 0 or less, the branch gets a
   reload pending for its next update.

The update completes when the last word of step 9 (or the last word of
a reload, or the hold decision) has been written and the coefficient
change has been applied; res_update then flags the next branch-b sample.

Schedule
~~~~~~~~

Each of the LAGS MACs reads one word per cycle from its bank and has
four real multipliers, each sized to the products that it forms:
multipliers 0 to 2 take 34 x 19 bits and multiplier 3 takes 34 x 15
bits. Every product is exact. It is formed in two stages as two partial
products over the low and high half of the second operand, and is read
in the stage after.

.. list-table::
   :header-rows: 1

   * - step
     - products a MAC and cycle
     - multipliers
   * - 3 (g)
     - W u for the two terms of the word, with the sign of step 3
       (at most 2^13 in magnitude)
     - 0 to 3
   * - 4 (alpha) and 6 (k)
     - gq_p u_p and gq_p r for three components p
     - 0 to 2
   * - 7 (w)
     - a c, b d, a d and b c of one term
     - 0 to 3
   * - 9 (P)
     - the two products of the word
     - 0 and 1

In steps 4 and 6 the components p = 0 to 2N - 1 (I then Q of term 0,
then term 1, and so on) are formed in cycle p / (3 LAGS) of the step, by
MAC (p mod 3 LAGS) / 3 and its multiplier p mod 3, so that the 2N
components fill both cycles at every depth. Multiplier 3 takes the
multiplicand of multiplier 1, which is the same word in step 3 and the
same k_j.Q in step 7. Each MAC adds its three alpha products in one
stage. In step 3 each MAC keeps its own N complex accumulators, and the
front slot adds them over the MACs into gq.

Steps 3 and 9 take N^2 / LAGS (= 9 x LAGS) cycles each, steps 4, 6 and
7 take 2, 2 and 3 cycles at every depth. The divider of step 5 runs
while the MACs compute step 3 of the next snapshot in the queue. With
the queue kept full, a round of four updates takes 248 cycles at
LAGS = 2, 300 at LAGS = 3 and 372 at LAGS = 4, against limits of 280,
370 and 460 (unit simulation of the engine, ``make unit-rls``).

When ADAPT_EN rises on all four branches at once, at any input rate,
branches 0 to 2 take their first snapshots at once and branch 3 takes
its own right after the first update has completed, ahead of the next
snapshot of branch 0. At
LAGS = 2 every first update then completes within 240 cycles of its
snapshot. The engine still needs one update latency (118 cycles from
the ADAPT_EN change) and three intervals of 62 cycles for the four
updates, so the first update of branch 3 completes 304 cycles after the
configuration takes effect. Only a faster engine can shorten that time.

A cvt reset flushes the engine. An update whose coefficient change has
been offered to the coefficient unit by the first cycle of the flush
finishes its matrix writes, and its change stands; any earlier one is
abandoned and its snapshot is taken again. No update that was in the
engine when the flush began reports a completion: it gives no
``done_valid``, and a completion still waiting to be reported at the
flush is dropped, so the lane of the new epoch counts only its own
snapshots.

Earlier releases
----------------

Release 2.2
~~~~~~~~~~~

Release 2.2 changed nothing that the ports see against release 2.1, nor
the lane latency, the throughput or the timing of the updates.

ECO 3, which release 2.1 made in metal from spare cells on the layout of
release 2.0, became part of the RTL. Its registers, ``u_parser.window_cmd``
and ``u_align.commit_q[2:0]``, are ordinary scan flip-flops, and their
function is the one given in the section Changes from release 2.0. The
netlist synthesized from these sources, before the clock gates below were
added, was proved equivalent to the RTL of release 2.1.

For power, release 2.2 added 107 clock gates. They gate the ``cvt_clk`` and
``fh_clk`` sides of the nine FIFO register files, the valid bits of the
alignment buffer in 32 groups, and groups with load conditions of their
own in the parser, the alignment buffer, the scheduler and the coefficient
store. The sample pipeline stages of the lane, the basis generator, the
fine delay and the lag window are gated by their valid or take tags, and
the RLS engine's multiply pipelines, token record, reduce, alpha, update
and write registers by their tokens. The section Memory access gives the
rule by which the gating leaves every result unchanged, and Power
recovery, section Measures, gives the measures and their reasons. The
block was laid out anew from its RTL, and no spare cell is used.

Changes from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 was a functional ECO on the layout of release 2.0, made in
metal from 25 of its spare cells. In release 2.0 a read that the buffer
receives in the commit cycle of a COARSE, DELAY or ENABLE change or in the
two cycles after it took its sample time from the old configuration and its
window check from a mix of the old and the new one (``in_window`` reads
the live INT_DELAY of its branch and the largest INT_DELAY registered a
cycle earlier), so a sample at the window's edge could read as zero or as
written where neither configuration alone gave that. For one more cycle
``u_align.oldest`` held the new COARSE with the old largest INT_DELAY, and
where a packet moved the two in opposite directions the base took a step
on that value and cleared an entry that both windows contain. Release 2.1
returned zero for the three reads and kept the base still in that cycle,
as later releases do. The registers that it added are
``u_parser.window_cmd`` (set on a COARSE or DELAY beat, or an ENABLE beat
whose BRANCH_EN differs from the staged one, taken in CONFIG, and cleared
in CHECK) and ``u_align.commit_q[2:0]`` (the
commit of a well-formed packet with ``window_cmd`` set, delayed by one,
two and three cycles), which clears ``u_align.out_select`` while any stage
is set and holds the base's step decision while ``commit_q[2]`` is set.

Releases 1.4 to 2.0
~~~~~~~~~~~~~~~~~~~

Release 1.4, a functional ECO on the layout of release 1.3, introduced
a forgetting factor for each branch (LAMBDA_BRANCH, OPCODE 0x08) and the
symmetric saturation of residuals to -32,767 to 32,767. Release 1.5, a
second functional ECO, made the alignment buffer keep to the window of
the section Alignment buffer, whose rule was the same in all three
releases. Releases 1.4 and 1.5 were delivered as patches and scripts on
the routed block of the release before. Release 2.0 holds the function
of release 1.5 in its RTL and is laid out anew. The lane latency of 8
cycles, the throughput and the timing of the updates have stayed those
of release 1.3.

.. list-table::
   :header-rows: 1

   * - behaviour
     - release 1.3
     - release 1.4
   * - forgetting factor
     - one LAMBDA_SHIFT for all four branches, set by LAMBDA
     - one LAMBDA_SHIFT per branch, set for every branch by LAMBDA or for
       one by LAMBDA_BRANCH
   * - configuration packet with a command of OPCODE 0x08
     - discarded whole, because 0x08 is an unknown OPCODE
     - taken when well formed, since 0x08 is LAMBDA_BRANCH
   * - residual of an enabled branch after the origin
     - sat16(r - rnd(S, 13)), -32,768 to 32,767
     - sym16(r - rnd(S, 13)), -32,767 to 32,767

Disabled branches and samples at or before the origin passed r in both
releases. The registers of the forgetting factor are these:

.. list-table::
   :header-rows: 1

   * - register
     - release 1.3
     - releases 1.4 to 2.0
   * - ``u_parser.stage_lambda_shift``, ``u_parser.cfg_lambda_shift``
     - 4 bits, one shift for every branch
     - 16 bits, the shift of branch b in bits [4b+3:4b]
   * - ``u_rls.next_shift``
     - loaded from ``cfg_lambda_shift`` when the snapshot is captured
     - loaded from the field of ``next_branch``, the snapshot's branch,
       when the snapshot is captured

The alignment buffer of releases 1.3 and 1.4 differed from that of
releases 1.5 and 2.0 in these cases:

.. list-table::
   :header-rows: 1

   * - behaviour
     - releases 1.3 and 1.4
     - release 1.5
   * - the buffer's oldest between samples, from the issue of a sample's
       branch 3 to that of the next sample's branch 0, and from the
       origin to the issue of sample 1's branch 0
     - one more than the specification's: the entry at the bottom of the
       window is invalidated one sample early, and a read of it after the
       window has moved down, as when a branch with an INT_DELAY 4 beyond
       the largest is enabled again, returns zero
     - the specification's; while a sample's branches are issued the
       entry at the old bottom is still valid, and is invalidated once the
       sample's last branch has been issued
   * - a read of the sample just below the window (a disabled branch
       whose INT_DELAY is 4 beyond the largest enabled one)
     - returns the sample while the invalidation base is a step behind,
       as for the first branches of a sample that follows the one before
       it back to back
     - returns zero
   * - a sample packet whose last sample lies 4,097 ahead of n, its
       header checked between samples
     - taken, being checked against n + 1
     - dropped

Three registers give release 2.0 this behaviour. ``u_align.reach`` is
loaded as ``cancel_mode_next ? reach_base + 1 : reach_base``, where
``reach_base`` is COARSE + ``max_delay_q`` + 3 (``max_delay_q`` being the
registered largest INT_DELAY of the enabled branches) and
``cancel_mode_next`` is the scheduler's ``cancel_mode`` of the next
cycle. The register thus holds COARSE + max(INT_DELAY) + 3 before the
origin and one more from the origin on, because from the issue of a
sample's branch 3 to that of the next sample's branch 0 the scheduler's
sample time is one ahead of the newest issued sample. The increment is
selected after the sum, since ``cancel_mode_next`` arrives late in the
cycle. The bank selects ``u_align.out_select`` also require the read's
branch to have an INT_DELAY at most 3 beyond the largest enabled one
(``u_align.in_window``). Bit 0 of the parser's ``lead_limit`` is cleared
in CHECK while the scheduler's sample time is one ahead of the newest
issued sample, which makes the odd limit 4,097 - 2 x LENGTH one less.
In releases 1.3 and 1.4 ``u_align.reach`` held
COARSE + max(INT_DELAY) + 3 in every cycle, ``u_align.out_select`` had
no window condition and ``lead_limit`` kept its bit 0. Release 1.5
loaded the same content into ``u_align.reach`` from a single sum.
