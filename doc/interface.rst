Lijiang-NTC interface
=====================

Lijiang-NTC takes four receive branches on the converter link, the
neighbor's transmit baseband on the fronthaul stream, and returns the four
residuals on the converter link. This page gives everything that is seen
at the ports: signals, the fronthaul packet formats, the configuration
fields, the rules that decide an outcome where two requests meet, and what
each reset does, for release 2.4. The internal structure is in the
specification, and its section Earlier releases says where releases 1.3
to 2.0 behaved differently.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - rx_data
     - in
     - 128
     - cvt_clk
     - receive sample of branch b in bits [32b+31:32b], I in the upper half,
       two's complement
   * - rx_valid
     - in
     - 1
     - cvt_clk
     - rx_data and rx_slot hold a receive word
   * - rx_slot
     - in
     - 1
     - cvt_clk
     - this word is the first sample of a slot (slot marker)
   * - res_data
     - out
     - 128
     - cvt_clk
     - residual of branch b in bits [32b+31:32b], same format as rx_data
   * - res_valid
     - out
     - 1
     - cvt_clk
     - res_data, res_slot and res_update hold a residual word
   * - res_slot
     - out
     - 1
     - cvt_clk
     - rx_slot of the receive word that this residual belongs to
   * - res_update
     - out
     - 4
     - cvt_clk
     - bit b: this branch-b residual is the first one computed after an
       adaptation update of branch b completed, while ADAPT_EN[b] is 1; an
       armed branch whose ADAPT_EN is 0 carries no flag
   * - cvt_clk, cvt_rst_n
     - in
     - 1 each
     -
     - converter link clock (245.76 MHz) and its reset, low active
   * - fh_data
     - in
     - 64
     - fh_clk
     - fronthaul beat
   * - fh_valid
     - in
     - 1
     - fh_clk
     - fh_data holds a beat
   * - fh_ready
     - out
     - 1
     - fh_clk
     - the beat is taken in a cycle with fh_valid and fh_ready high
   * - fh_clk, fh_rst_n
     - in
     - 1 each
     -
     - fronthaul clock (390.625 MHz) and its reset, low active
   * - core_clk, core_rst_n
     - in
     - 1 each
     -
     - core clock (1.35 GHz) and its reset, low active
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock (100 MHz)
   * - scan_mode
     - in
     - 1
     - static
     - 1 selects scan_clk for every register
   * - scan_en
     - in
     - 1
     - scan_clk
     - 1 shifts the scan chains
   * - scan_in, scan_out
     - in, out
     - 16 each
     - scan_clk
     - chain inputs and outputs; chain 0 to 13 core_clk registers, 14
       cvt_clk, 15 fh_clk

Every output is driven by a register in the clock domain named in the
table. In functional use scan_mode and scan_en are 0.

Converter link
--------------

One receive word arrives in each cvt_clk cycle in which rx_valid is 1.
There is no back pressure on the receive side. A receive word that is
accepted is written into all four receive FIFOs together. A word is
accepted when rx_valid is 1, the cvt domain is out of reset, the
receive FIFOs are open (see Resets) and none of the four is full. A word
that is not accepted is dropped for all four branches and produces no
residual, so the four branches never get out of step.

Every accepted word produces exactly one residual word, in the order of
arrival. A residual word is presented when all four residual FIFOs hold
a word; res_valid is then 1 for one cvt_clk cycle and the four words are
removed together. res_valid can be 1 in consecutive cycles.

The residual of branch b for receive sample r is, per component,

    res = r - round(estimate), clipped to -32,767 to 32,767

where the estimate is defined in the specification (canceller lane).
A cancelled residual is never -32,768, so that it can be negated in 16
bits. Branches that are disabled (configuration field BRANCH_EN) and
every receive word up to and including the time origin pass uncancelled:
res equals r bit for bit, -32,768 included.

The latency from an accepted receive word to its residual is not fixed,
because both crossings go through two-clock FIFOs. It is at most
40 cvt_clk cycles while the core keeps up with the input.

Sample time and slot count
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sample time n and slot count k are counted inside the core. Both restart
after a core reset and after a cvt reset. After such a reset the first
accepted receive word with rx_slot = 1 is the time origin: it has
sample time 0 and slot count 0. Each later accepted word adds 1 to the
sample time, and each later accepted word with rx_slot = 1 adds 1 to the
slot count. The origin word and every word before it pass uncancelled,
and cancellation starts with sample time 1. The first residual word with
res_slot = 1 after a reset therefore marks the origin for the fronthaul
sender. Sample time is 32 bits and slot count 16 bits; both wrap, and
every comparison between two times is made on their difference taken
as a two's complement number of the same width.

Slots must be at least 64 samples long.

Adaptation flag
~~~~~~~~~~~~~~~

While ADAPT_EN[b] is 1, branch b adapts from snapshots of single
samples. A branch is armed after a core or cvt reset, when its ADAPT_EN
bit rises, and when an adaptation update of that branch completes (an
ordinary update, a hold update or a reload of the inverse correlation
matrix). An update that is still in the RLS engine at a cvt reset
completes without arming its branch (see Resets). A rise while an update
of the branch is still outstanding does not arm it, because that update
will, so at most one snapshot per branch is outstanding. The next
branch-b sample after the origin that enters the canceller lane while
the branch is armed carries res_update[b] = 1, while ADAPT_EN[b] is 1; an
armed branch whose ADAPT_EN is 0 carries no flag. The flagged sample
disarms the branch, and its basis terms and residual form the next
snapshot of branch b. Words at or before the origin never carry the
flag.

A first snapshot (after a reset or an ADAPT_EN rise) is held back while
three snapshots are outstanding, at any input rate. A branch is held
from the first of its samples that its first snapshot is refused. A held
branch waits for a ticket, which a completed update gives to the
lowest-numbered held branch when no ticket is pending, and then takes
its next sample. While a ticket is pending, branches armed by a
completed update let the holder go first. Any other snapshot is held
back while three snapshots are outstanding and all three were taken
fewer than 64 core_clk cycles ago; the branch stays armed, and the first
branch so held goes ahead of the others once that no longer holds. With
receive words far apart and all four branches adapting, branches 0 and 1
therefore flag in every word and branches 2 and 3 in every second word.
The specification's Snapshot section gives the rule in full.

The update interval of a branch is the time between two flagged
samples that each follow a completed update of that branch, so the
first flag after a reset or after ADAPT_EN rises starts the count and
is not itself an interval end. Measured in core_clk cycles at the lane,
the interval is at most 90 x LAGS + 100 while adaptation of that branch
is enabled and receive words keep the lane busy. The same limit holds
for the first update, from the first flag to the next one.

At any input rate, the update of a flagged sample completes within N
core_clk cycles of its flag (401, 493 and 604 at LAGS = 2, 3 and 4)
unless a reset comes first, counted at the lane from the flagged sample
to the first cycle in which the next sample of the branch can carry the
flag, and each COEF packet or store job of the coefficient unit that
meets it, or an update ahead of it, adds at most 6 x LAGS cycles (12, 18
and 24). No COEF packet commits while an update waits at the unit, so at
most one packet and two store jobs meet each update: a packet held for a
set in the store (3 x LAGS + 1 cycles), a write-back or load of the
update's branch (3 x LAGS + 3) and the update's own store job when its
set is in the store (6 x LAGS). With any configuration traffic the
completion thus stays within N + 48 x LAGS + 16 cycles (513, 653 and 812
at LAGS = 2, 3 and 4). The longest found in a search of the RLS engine's
schedule without configuration traffic were 382, 471 and 575 cycles
(measured, run completion-01).

Fronthaul stream
----------------

Beats are 64 bits, taken when fh_valid and fh_ready are both 1. The
stream carries packets: a header beat followed by LENGTH payload beats.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - [63:48]
     - SYNC
     - 0xA5C3
   * - [47:44]
     - TYPE
     - 1 sample packet, 2 configuration packet
   * - [43:40]
     - reserved
     - 0
   * - [39:32]
     - LENGTH
     - payload beats: 1 to 128 for TYPE 1, 1 to 16 for TYPE 2
   * - [31:0]
     - TIME
     - TYPE 1: sample time of the first payload sample. TYPE 2: 0

A header is valid when SYNC, TYPE, the reserved bits and LENGTH hold
values from this table, and for TYPE 2 when TIME is 0. For TYPE 1 the
header is also checked against the newest receive sample time n that the
core has issued: a packet whose last sample time TIME + 2 x LENGTH - 1
lies more than MAX_LEAD = 4,096 samples ahead of n is dropped whole. The
parser takes the beat after a dropped packet's header as a header again.

While it looks for a header, the parser takes one beat at a time and
discards each beat that is not a valid header (hunting). A packet that
is cut short is therefore lost together with the packet that follows
it, and the parser is back in step at the next valid header after that.

Sample packet
~~~~~~~~~~~~~

Payload beat p (counting from 0) holds the samples with time
t = TIME + 2p in bits [31:0] and t + 1 in bits [63:32], each with I in
the upper half. A sample is written into the alignment buffer at
address t mod 1,024.

The buffer holds the samples from the oldest one still needed,

    oldest = n - COARSE - max(INT_DELAY of the enabled branches) - 3,

up to oldest + 1,023. The maximum is 0 when no branch is enabled. A
payload beat is taken only when t + 1 lies inside that window; while
t + 1 lies beyond it the parser waits, and fh_ready goes low once the
fronthaul FIFO is full. A sample whose time lies before oldest is
discarded; the other sample of the beat is still written. A
configuration packet that follows waiting beats commits only after they
have been written (see Configuration packet). A sample that is needed by
the lane and has not been written reads as zero, so that receive sample
is passed uncancelled, and so does a sample that lies outside the
window; a sample that has been written and has not left the window since
is read as written. The buffer invalidates the entries that leave the
window one every second core_clk cycle. After a move down by k, an entry
above the new top stays valid until the invalidation base passes it, up
to 2 k core_clk cycles later, and reads as written if the window comes
back to it before then, as the window's own advance brings the entries
just above the new top back within a few samples. Two configuration
packets that move the window by k samples and back must therefore land
at least 2 k core_clk cycles apart, and more while samples are issued,
or entries that the first move took out are still read as written (the
specification, section Alignment buffer). A configuration
packet that holds a COARSE or a DELAY command, or an ENABLE command that
changes BRANCH_EN, blanks the reference reads of the core_clk cycle in
which it commits and of the two cycles after it: each such read returns zero, as for a sample outside the window,
so at most three reference samples, one on each of up to three branches,
are taken as zero and the residuals that use them are computed with that
zero. Every earlier read is judged by the configuration before the commit
and every later one by the configuration after it (the specification,
section Alignment buffer). A packet that lands in an idle gap of the
receive words blanks nothing, and so does a packet that changes only
ADAPT_EN or other fields. A COARSE or DELAY command blanks even where it
writes the value already held, so a DELAY that changes only FRAC_DELAY
blanks too; send such packets in an idle gap where that matters. A beat
taken in the first three cycles after a commit that moves the window down
is judged against the old window, and a sample beyond the new top that it
writes is then an entry above the new top like any other.
(Release 2.0 judged the reads of those three cycles against a mix of the
old and the new window, and could clear an entry inside both windows when
a packet moved COARSE and the largest INT_DELAY in opposite directions.)

The receive sample of time n uses a reference sample when the payload
beat that holds it is taken at fh_data before the receive word of sample
time n - 16 is accepted, counted in accepted words, with the window
unmoved since and at most 8 beats ahead of it in the fronthaul FIFO.
(Releases 1.3 and 1.4 took n one sample ahead between samples, for the
window and for the MAX_LEAD check. The specification's section Earlier
releases gives the effects.)

Before the origin, n counts as 0, so the sender may start with the
samples from time 0 on.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Each payload beat holds one command. A configuration packet takes effect
only once all its beats have been taken, and only if every command in it
is well formed (a known OPCODE, 0x01 to 0x08, and zero in every reserved
bit); otherwise the whole packet is discarded. All fields that a packet
sets, the coefficients of its COEF commands included, take effect
together between two samples of the lane, in the core_clk cycle in which
the packet commits. A packet that has no beat ahead of it in the
fronthaul FIFO commits within 1 fh_clk cycle and 8 core_clk cycles of
the fh_clk edge that takes its last beat at fh_data (11.5 core_clk
cycles at the nominal clocks). Each beat ahead of it adds at most 9
core_clk cycles. A packet does not commit while a payload beat taken
before it waits for the window; it commits once that beat has been
written. A packet with COEF commands also waits while the coefficient
unit still holds an earlier COEF packet for a set in the store, which it
releases within 3 x LAGS + 1 cycles of that packet's commit, while an
adaptation update waits at the unit, at most 9 x LAGS + 4 cycles, and
while the preload of a power-state switch of its branch is due or runs
(specification, section Coefficient sets), at most 18 x LAGS + 7
cycles. A later command in the same packet overrides an earlier one
that sets the same field. Each STATE command of a packet queues its own
entry, in the order of the commands.

.. list-table::
   :header-rows: 1

   * - OPCODE [63:56]
     - name
     - fields
     - reset value
   * - 0x01
     - COARSE
     - [9:0] COARSE, coarse delay in samples, 0 to 767
     - 0
   * - 0x02
     - DELAY
     - [17:16] branch, [9:4] INT_DELAY 0 to 63, [3:0] FRAC_DELAY in
       sixteenths of a sample
     - 0, 0
   * - 0x03
     - LAMBDA
     - [3:0] LAMBDA_SHIFT s of every branch, forgetting factor 1 - 2^-s,
       5 to 12
     - 8 on every branch
   * - 0x04
     - ENABLE
     - [3:0] BRANCH_EN, [7:4] ADAPT_EN, one bit per branch
     - 0, 0
   * - 0x05
     - FLOOR
     - [15:0] ENERGY_FLOOR
     - 0
   * - 0x06
     - STATE
     - [15:0] SLOT, [19:16] SET
     - none queued
   * - 0x07
     - COEF
     - [55:52] SET, [51:48] TERM, [33:32] branch, [31:16] I, [15:0] Q
     - every coefficient 0
   * - 0x08
     - LAMBDA_BRANCH
     - [17:16] branch, [3:0] LAMBDA_SHIFT s of that branch, 5 to 12
     - 8 on every branch

Bits not named in a command are reserved and must be 0. COARSE above 767
and LAMBDA_SHIFT outside 5 to 12, in LAMBDA or in LAMBDA_BRANCH, are not
well formed. A TERM of 3 x LAGS or more is not well formed.

LAMBDA_SHIFT is a field of each branch. LAMBDA sets it on all four
branches and LAMBDA_BRANCH on the branch that it names, so within one
packet each branch takes the value of the last command that sets its
shift, and a branch that no such command names keeps its value. For
example, LAMBDA followed by LAMBDA_BRANCH for branch b gives b the value
of LAMBDA_BRANCH and the other branches that of LAMBDA, and
LAMBDA_BRANCH for branch b followed by LAMBDA gives every branch the
value of LAMBDA. An update takes the shift of its own branch when the
engine reads its snapshot, as the specification's Update arithmetic
section gives, so a packet that commits while the update runs changes
only the later updates of that branch.

COEF commands in one packet must name one branch and one set; a packet
with COEF commands for two different branch and set pairs is not well
formed. The packet replaces all 3 x LAGS coefficients of that set, and
a TERM that no COEF command of the packet names becomes 0. Coefficients
are two's complement with 13 fraction bits (value range -4 to 4).

A STATE command queues a power-state entry: the set SET becomes active on
every branch at the slot marker whose slot count is SLOT. The queue holds
four entries; an entry that arrives while it is full is dropped, and the
parser does not stall for it.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - A receive word and a full receive FIFO
     - the word is dropped for all four branches
   * - A lane read of the alignment buffer and a payload write to the same
       bank in one cycle
     - the read goes first; the write waits for a cycle in which neither of
       its two banks is read
   * - A payload sample and a lane read of the same address
     - the read returns the entry as it was before the write (section
       Sample packet gives when a reference is in time)
   * - Two STATE entries due at one marker (SLOT at or before the marker's
       slot count)
     - the entry with the later SLOT takes effect (of equal SLOTs, the one
       that arrived later); every entry due at that marker is removed
   * - A STATE entry whose SLOT has passed when it arrives (late entry)
     - it takes effect at the next marker, unless an entry with a later
       SLOT is due there
   * - A STATE entry for the set that is already active
     - nothing switches
   * - A marker whose set has not finished loading into the shadow
       registers
     - the switch happens at the first sample of that branch after the
       load has finished; the entry was late for that marker
   * - A COEF packet and the set's current place (active registers, shadow
       registers or coefficient store)
     - a set in the active registers, or in the shadow registers while no
       write-back or load of the branch runs, takes all words at the commit,
       with the other fields; a set in the store, or one whose write-back
       or load runs, takes them when the unit places the packet
   * - A COEF packet and an adaptation update of the same set
     - they take effect in the order in which they reach the coefficient
       unit; an update adds its change to the coefficients that are there
       when it arrives, including freshly loaded ones
   * - An adaptation update for a set that is no longer active
     - it is applied to that set wherever it is (shadow registers or store)
   * - A configuration packet and a reset of the core or fh domain while
       it arrives
     - the packet is discarded
   * - A STATE entry and a cvt reset
     - every queued entry is removed

Resets
------

Each reset port is low active and asynchronous to every clock. It is
taken into its domain by a two-stage synchronizer, and the domain's
registers are reset synchronously. A domain counts as in reset from the
third rising edge of its clock after the falling edge of its reset port
(the edge at which its registers take their reset values), and leaves
reset at the third rising edge after the rising edge of the port.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does
     - ports open, at most, after the domain leaves reset
   * - core_rst_n
     - 16 core_clk cycles
     - resets every core register, and through the FIFO handshakes the far
       side of all nine FIFOs. When it ends, the core clears the
       coefficient store, writes the initial matrices and invalidates the
       alignment buffer, in 256 core_clk cycles. The FIFOs stay closed
       until that has finished. Sample time, slot count, configuration
       and coefficients restart from their reset values.
     - receive FIFOs: 256 core_clk and 5 cvt_clk cycles (210 ns);
       fh_ready: 256 core_clk and 5 fh_clk cycles (203 ns)
   * - cvt_rst_n
     - 4 cvt_clk cycles
     - resets the cvt domain and the core side of the eight converter
       FIFOs. In the core it flushes the scheduler and the lane, aborts the
       packet that the parser is reading, invalidates the alignment buffer,
       removes the queued power-state entries and cancels every snapshot
       in flight. An update whose coefficient change had already been
       offered is finished, and the change stands, but no update that was
       in the RLS engine at the flush reports a completion, so none arms a
       branch or sets res_update. Sample time and slot count restart.
       Configuration, coefficients and matrices are kept.
     - receive FIFOs: 4 cvt_clk cycles; fh_ready is not closed
   * - fh_rst_n
     - 4 fh_clk cycles
     - resets the fh domain and the core side of the fronthaul FIFO. The
       parser drops the packet that it is reading and starts hunting.
       Everything else is kept.
     - fh_ready: 4 fh_clk cycles; the receive FIFOs are not closed

fh_ready is 0 while the fh or core domain is in reset or initializes;
res_valid is 0 and receive words are not accepted while the cvt or core
domain is in reset or initializes, and while a handshake of that port's
FIFOs runs. Through a cvt reset alone fh_ready stays 1 until the
fronthaul FIFO fills, since the parser takes no beat while the core is
flushed. After the core domain enters reset, fh_ready falls and the
receive FIFOs close within 4 cycles of the port's clock; beats and words
taken meanwhile are lost with the reset. Residual words already in their
FIFOs can still be presented in the first 5 cvt_clk cycles.

The four receive FIFOs open together, with one enable in the cvt domain
that is set only once all four handshakes have finished, and the
residual FIFOs are opened only when the lane is empty. In the table a
port opens at the cvt_clk edge that sets that enable, at which the first
receive word can be accepted, and at the fh_clk edge at which fh_ready
rises, after which the first fronthaul beat is taken. The times follow
from the RTL: the core initializes for 256 core_clk cycles, and a
handshake then ends within 4 cycles of the port's clock and its enable
register one cycle later; after a cvt or fh reset alone the handshake
ends in 3. The figures in ns are those of the nominal clocks.

Two or three resets may be applied together or overlap in any order;
the result is that of each of them. Each port then opens by the latest
of the times that the table gives for the resets that close it, each
counted from its own domain leaving reset.
