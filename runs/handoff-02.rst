handoff-02: hand-off timing read-back on port-01 and final-02
=============================================================

Run final-01's timing read-back missed twice (runs/final-01.rst):

* Driven by ``BUFx2_ASAP7_75t_R``, the models' ``scan_in`` hold lay 5.2 to
  6.7 ps from the flat timing at SS and TT, against a tolerance of 5 ps.
  The ``scan_in`` pins carried 4.9 to 11.4 fF of wire in the router's
  extraction: timing repair had put each pin's first buffer beside its far
  chain head, and the model lumps that wire into the pin capacitance.
* The flat timing of shift mode stopped with a Tcl domain error. With
  ``scan_en`` held at 1 on the port, OpenSTA passes no clock edge through a
  clock gate whose ``SE`` that port drives, so 5,289 of the 18,809 register
  clock pins of ``scan_clk`` had an infinite arrival, and the mean over
  them was not a number. The shift models had been written the same way,
  so they had no arcs to or from those registers either.

Changes (commits feba33d and d882e96):

* An input whose loads lie more than 10 um from its pin gets its port
  buffer at the pin (``PORT_REACH_UM``, Clocking, section Repair after the
  tree): 181 inputs. The longest input wire is now 3.1 fF (``rx_data``
  over the residual FIFOs), ``scan_in`` at most 3.0 fF.
* The flow, the shift model sessions and the flat read-back hold the scan
  flops' ``SE`` pins at 1 in place of the port (``timed_shift_sdc`` in
  flow/load.tcl, ``hold_scan_flops`` in checks/handoff_timing.py). With
  that, no register of ``scan_clk`` is left without an arrival.
* Ports that the mode's SDC holds by case analysis give a slack of 0
  undriven and none driven; they had been compared as agreeing. They are
  now named and not compared.
* A register without a clock edge stops the flat timing with its count.

Results on final-02 (commit 7bbcc61, ``make handoff LAYOUT_RUN=final-02
LAYOUT_COMMIT=7bbcc61``, 7.8 minutes at 4 threads; the same figures came
from port-01, the uncommitted tree of those commits in the working build):

.. code-block:: text

   handoff_layout: PASS outline 242.784 x 164.16 um, 371 signal pins, VDD, VSS on M9, keep-out 200.624 122 to 242.784 164.16
   handoff_timing: PASS SS func, 1454 port checks, bare worst +1.3 ps at scan_out[13] setup, driven worst +2.1 ps at scan_in[6] hold, held by case analysis and not compared: scan_en scan_mode
   handoff_timing: PASS SS shift, 1460 port checks, bare worst +0.8 ps at scan_in[13] hold, driven worst +1.9 ps at scan_in[6] hold, held by case analysis and not compared: scan_en scan_mode
   handoff_timing: PASS TT func, 1454 port checks, bare worst +0.9 ps at scan_out[15] setup, driven worst +1.4 ps at scan_in[15] hold, ...
   handoff_timing: PASS TT shift, 1460 port checks, bare worst +0.5 ps at scan_in[15] setup, driven worst +1.1 ps at scan_in[4] hold, ...
   handoff_timing: PASS FF func, 1454 port checks, bare worst +0.4 ps at fh_data[44] hold, driven worst +1.1 ps at scan_in[15] hold, ...
   handoff_timing: PASS FF shift, 1460 port checks, bare worst +0.4 ps at fh_data[11] setup, driven worst +0.9 ps at scan_in[4] hold, ...

(tolerance 2 ps undriven, 5 ps driven, 0.05 fF on every line.) Before the
held ports were left out, the first shift read-back on port-01 failed on
them: ``scan_en setup (bare): flat none, model 0.0``.

In the shift models ``scan_en`` now carries setup and hold arcs against
``scan_clk``: they are the clock gates' checks of their test enable, which
the chip's case analysis on ``scan_en`` leaves untimed.

Seen to fail
------------

* Flat SS shift timing of final-02's views with a copy of the flat SDC
  that holds the ``scan_en`` port again (sta on checks/handoff_timing.tcl,
  exit 1): ``readback: 5289 registers of scan_clk get no clock edge,
  first u_align.u_bank0.u_ram/clk``.
* ``timed_shift_sdc`` given constraints/func.sdc (the procedure run alone
  in tclsh, exit 1): ``timed_shift_sdc: constraints/func.sdc holds 0 case
  analyses of scan_en at 1, not one``.
* ``ntc_SS_shift.lib`` with the hold tables of ``scan_in[3]`` raised by
  3 ps, in a copy made with ``cp -al`` and kept with ``-o``: ``make
  handoff-check-SS_shift HANDOFF_DIR=build/ntc/handoff-bad-lib -o
  build/ntc/handoff-bad-lib/ntc_SS_shift.lib`` gave ``FAIL SS shift ...
  scan_in[3] hold (bare): model -2.4 ps from flat`` and exit 2. A first
  try that raised only the rising-data table passed, since that pin's
  hold binds on falling data.

The damaged views of handoff-01 (moved pin, obstruction over the keep-out,
cut SPEF, changed clock-to-output arc) were not tried again on final-02.
