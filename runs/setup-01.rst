setup-01: three setup misses at sign-off behind the coefficient gates
=====================================================================

The layout of commit 648213a (gated RTL, trees through the gates, receive
FIFO offsets) routed with no violation, and the flow's routed figures read
+29.7 ps of setup at SS. The sign-off command's slack check, run with
``--only parasitics,slack,clocks,electrical,sdc,power,ir``, failed:

.. code-block:: text

   fail setup/func/SS: -0.006543 ns (at least 0), u_rls.upd_set[0]$_SDFFE_PP0P_/QN to
   u_coef.g_branch[2].g_copy[0].words[46]$_SDFFE_PP0P_/D; 3 of 38781 endpoints miss, by 0.01425 ns in all

The flow's own final report, which reads the SPEF once, showed the same
path at -14.7 ps, with a 37 ps hold buffer that the eco stage had put ahead
of the D pin. The eco stage and its figures had read the SPEF per corner,
and with that the functional scenes came out 44 ps better than with one
read, so the hold repair there saw room for its buffer that was not there.

Fix (commit c7ea25a): the eco stage and the routed figures read the SPEF
once for all scenes; repair before routing aims 20 ps of setup instead of
0; the eco stage repairs setup in place (sizing and buffers, no cell
moves) with 5 ps in hand after its hold repair.

.. list-table::
   :header-rows: 1

   * - figure (flow, routed, extracted)
     - 648213a
     - c7ea25a
   * - setup slack, func, SS, one SPEF read
     - -14.7 ps
     - +13.1 ps
   * - hold slack, func, FF
     - +6.7 ps (per-corner read)
     - +9.9 ps
   * - hold buffers added by the eco stage
     - 1,933 (RTL before gating) / 2,984 with gates, per-corner read
     - 570
   * - router violations
     - 0
     - 0

Both layouts are of the RTL before the review fixes of rows L3 and L4; the
closing run (final-01) carries those.
