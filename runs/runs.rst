Runs
====

One row for each run of the flow that decided something. WNS and TNS are
setup at the slow corner in ``func``, hold is the worst hold slack at the same
corner, and area is standard-cell area without fill. Placed figures use ideal
clocks and placement parasitics, so they are estimates until the clock tree
and extraction. A record of each deciding run is in this folder.

.. list-table::
   :header-rows: 1
   :widths: 10 14 9 9 8 8 9 8 11 14

   * - run
     - RTL
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - place-1
     - top, wrappers and empty units
     - place
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - trial-placement
   * - place-2
     - first full RTL (28,487 cells)
     - place
     - +0.177
     - 0
     - -0.80
     - n/a
     - n/a
     - 35,078 cells
     - trial-placement
   * - place-3
     - 28,142 cells
     - place
     - +0.676
     - 0
     - -0.80
     - n/a
     - n/a
     - 34,770 cells
     - trial-placement
   * - place-4
     - 28,269 cells, ABC without the period
     - place
     - +0.838
     - 0
     - -0.80
     - n/a
     - n/a
     - 34,839 cells
     - trial-placement
   * - place-5
     - 27,781 cells, ABC with the period
     - place
     - +0.638
     - 0
     - -0.80
     - n/a
     - n/a
     - 549,299
     - trial-placement
   * - spread
     - 4e9e32c
     - place
     - n/a
     - n/a
     - n/a
     - 2,088 before, 0 after
     - n/a
     - n/a
     - backend-first-pass
   * - cts
     - 4e9e32c
     - cts
     - +0.091
     - 0
     - -3.38
     - n/a
     - n/a
     - 731,737
     - backend-first-pass
   * - hold
     - 4e9e32c
     - hold (func and scan)
     - n/a
     - n/a
     - +0.083 (fast)
     - n/a
     - n/a
     - 765,555
     - backend-first-pass
   * - route-1
     - 4e9e32c
     - detailed route, 2 passes
     - -2.55 (sign-off)
     - n/a
     - -0.785 (sign-off)
     - 0
     - 25,240
     - 810,714
     - backend-first-pass
   * - ci-2846cde
     - 2846cde
     - place
     - +0.633
     - 0
     - -0.80
     - n/a
     - n/a
     - 35,031 cells
     - the power-gating RTL, from make ci on a clean checkout
   * - place-6
     - 9ddfa7a, flow of 2a74d11 (density 0.45)
     - place
     - -0.395
     - -13.32
     - -0.79
     - n/a
     - n/a
     - 562,105
     - backend-second-pass
   * - route-probe
     - 9ddfa7a, flow of 2a74d11 with an earlier clock stage and hold at the fast corner alone
     - detailed route, no ECO
     - -1.371 (sign-off)
     - -52.26 (sign-off)
     - -2.005 (sign-off, scan)
     - 0
     - 0, no antenna violation
     - 800,742
     - backend-second-pass; full sign-off run on it
   * - route-2
     - 9ddfa7a, clean checkout of a5f08c6
     - detailed route
     - -0.202 (global route)
     - -0.202 (global route)
     - -0.005 (global route)
     - 0
     - 0, no antenna violation
     - 808,996
     - backend-second-pass
   * - eco-2
     - 9ddfa7a, flow of 10481e3 on route-2
     - ECO, stopped in detailed route
     - -1.121 before (flow extraction)
     - n/a
     - -0.896 before
     - n/a
     - 602,981, then 594,292
     - n/a
     - backend-second-pass
   * - eco-3
     - 9ddfa7a, flow of 32c0fff on route-2
     - ECO with a whole-design reroute
     - -1.972 (flow extraction, -1.121 before)
     - -70.84
     - -0.397 (-0.896 before)
     - 0
     - 0, no antenna violation
     - n/a
     - backend-second-pass
   * - full-1
     - 9ddfa7a, clean checkout of e41870a, ``make signoff``
     - every stage to the GDS, full sign-off, own checks
     - -2.687 (sign-off)
     - -146.4 (sign-off)
     - -0.688 (sign-off; scan -1.216)
     - 0
     - 0, no antenna violation; decks: see record
     - n/a
     - backend-third-pass
   * - route-a
     - 9ddfa7a, flow of 4288363 with lift to the 95th percentile, no twins
     - detailed route
     - -0.361 (flow extraction)
     - -4.43
     - -0.128
     - 0
     - 0, 1 antenna violation
     - 875,769
     - backend-third-pass
   * - route-b
     - 9ddfa7a, flow of 4288363 without the tree's twins and leaf drivers
     - detailed route, sign-off of its timing
     - -0.351 (flow extraction); -0.934 (sign-off)
     - -5.88; -41.6 (sign-off)
     - -0.295; -0.172 fast (sign-off; scan -0.861)
     - 0
     - 0, no antenna violation
     - 832,830
     - backend-third-pass
   * - eco-4
     - 9ddfa7a, ECO of 4288363 on route-b
     - ECO with a whole-design reroute
     - -1.083 (flow extraction, -0.351 before)
     - -7.97
     - -0.287 (-0.295 before)
     - 0
     - 0, no antenna violation
     - n/a
     - backend-third-pass
