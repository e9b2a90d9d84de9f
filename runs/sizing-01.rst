Sizing: memory depth from the first full synthesis
===================================================

The first synthesis of the complete RTL (all units, the RLS engine
included) was made at LAGS = 2 and LAGS = 3 with the flow's synthesis
settings at the SS corner (build folders build/lags2 and build/lags3,
made with ``make synth LAGS=n``, from commit of the RLS engine).

.. list-table::
   :header-rows: 1

   * - LAGS
     - cells
     - cell area (um2)
     - flip-flops
     - synthesis estimate of the worst path
   * - 2
     - 111,161
     - 22,186
     - 18,303
     - -152 ps, RLS multiplier first stage
   * - 3
     - 152,005
     - 28,812
     - 24,609
     - -148 ps, RLS multiplier first stage

The specification plans about 85,000 cells. LAGS = 2 lies nearest, so
the package now sets LAGS = 2 (6 terms, 18 lane multipliers, two MACs,
four matrix banks and five snapshot banks, 26 macros in all). The round
of four adaptation updates takes 244 cycles against the limit of 280 at
that depth.

Both counts are well above the plan. The RLS engine alone is about
64,000 cells at LAGS = 3 against a planned 20,000, because each MAC has
four 34 x 19 multipliers and the partial accumulators of g are kept per
MAC. The canceller lane and the coefficient unit are also larger than
planned (about 35,000 and 25,000 cells at LAGS = 3). At LAGS = 2 the
count lies close to the largest design that the sign-off command fits
on this machine in one level (about 110,000 synthesized cells), so the
whole sign-off run is made with fewer cores. Reducing the RLS
multipliers is listed as open in the README.
