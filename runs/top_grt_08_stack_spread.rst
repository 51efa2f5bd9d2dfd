Top global route 08: selection and merge spread over the strip
==============================================================

The router's markers in ``top_route_07`` sat inside the selection's and merge's fences, so both
fences are sized thinner, the selection at a utilization of 0.14 and the merge at 0.15. The
stack now reaches from the frame buffers' halo down to y 967.68 um::

   fence: u_select 8550 cells 106429 um2 in 888.56 2385.18 1470.24 3693.06, utilization 0.140
   fence: u_merge 8625 cells 123677 um2 in 888.56 967.68 1470.24 2385.18, utilization 0.150

=========================  ===================  ===================
figure                     top_grt_06           top_grt_08
=========================  ===================  ===================
overflow (Metal2 to 5)     531                  102
Metal2 / 3 / 4 / 5         329 / 6 / 196 / 0    58 / 0 / 42 / 2
global-route wiring        7,120,800 um         7,043,342 um
setup, slow (estimate)     -0.222 ns            -0.451 ns
setup TNS, slow            -0.75 ns             -1.7 ns
hold, fast (estimate)      -0.037 ns            -0.016 ns
hold buffers               579 (1.77%)          888 (2.68%)
=========================  ===================  ===================

The worst setup endpoint is ``u_merge.out_keys[277]`` (-0.451 ns), a merge path now stretched
over the taller fence. The only hold miss at the fast corner is the scan input of
``u_fcmd.since_slot[1]`` (-0.016 ns). Whether the thinner fences lower the router's markers was
not measured, since no detailed route of this placement was run. Pass 0 of the router is the
test, against the 50,200 of ``top_route_07``.
