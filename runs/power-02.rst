power-02: first layout of the gated RTL
=======================================

Run power-02 took commit e33c265 (measures P1, P2 and P4 of the power
recovery document, and P3 in part: the fine delay, basis stages 1 and 2,
the lag window's output and the lane's products and snapshot registers)
through the whole flow at 8 threads with release 2.1's list of 77 offsets,
and ran the sign-off command on its layout with ``--only
power,slack,clocks,electrical -j 6``. The RLS engine's gates (P5) were not
in it. Every group passed::

    PASS  electrical   13 of 13 items passed, 746 s
    PASS  slack        36 of 36 items passed, 748 s
    PASS  power        5 of 5 items passed, 913 s
    PASS  clocks       16 of 16 items passed, 1987 s

.. list-table:: Sign-off's power groups at TT on the workload run (mW)
   :header-rows: 1

   * - group
     - release 2.1 (run final-13)
     - power-02
   * - power_mw
     - 124.55
     - 114.56
   * - internal
     - 52.58
     - 44.76
   * - switching
     - 20.32
     - 18.15
   * - leakage
     - 3.64
     - 3.66
   * - clock
     - 8.78
     - 7.72
   * - sequential
     - 24.48
     - 17.88
   * - combinational
     - 20.47
     - 19.48
   * - macro (with the fixed 48.00)
     - 70.82
     - 69.49

The measures in it gave 9.99 mW against 7.2 mW estimated for them (P1
1.33, P2 1.85, P4 2.0 and about two thirds of P3's 3.0). The flip-flops
alone fell by 6.6 mW. The switching power fell by 2.2 mW as well, since
a stage that holds in an empty cycle no longer drives new values into the
logic behind it, which the plan had taken as unchanged.

Timing stayed within the targets but closer to them than release 2.1's:
setup +13.8 ps at SS (+24.9 ps in release 2.1), hold +3.7 ps at FF in
shift and +4.8 ps in func (+8.8 ps). The flow's own reading after the last
stage was +18.2 ps and +5.7 ps. The offsets were those of release 2.1's
tree, which the release layout replaces (run skew-05). No DRC, LVS,
function or equivalence check was run on this layout.
