Estimate against extraction on release 1.0 (run correlation-r10)
==================================================================

The flow repairs timing on estimated parasitics twice: after the clock tree on placement
estimates and after global routing on global-route estimates, with a hold margin of 12 ps and a
setup margin of 10 ps. Sign-off times the extracted database. On release 1.0 setup lost 28.9 ps
and hold 5.5 ps between the two (*Closure run with the scan-input hold pass on RVT hold cells
(run freeze-6)*, final stage), and setup closed only through the six SLVT swaps of the final ECO.
The estimate's per-layer resistance and capacitance came from the platform's correlation, made on
other designs. In this run we fitted them to sign-off's extraction of release 1.0, measured the
step from estimate to extraction per endpoint with the old and the new values, and derived the
margins from the measured step.

Method
------

Sign-off extracts with OpenRCX and the kit's ``rcx_patterns.rules``, which holds a single process
corner, with the cut resistances of the technology LEF. Its SS, TT and FF SPEF files are
therefore byte for byte the same, and there is no corner dependence to fit. The SPEF is written
without pin capacitance, and each coupling capacitor is listed in both nets it joins, so a net's
total is its wire capacitance with coupling grounded, which is how the timer reads it.

``scripts/fit_layer_rc.py`` reads the routed wires of ``6_final.odb`` (centre-line length per
layer and via count per cut layer, for every one of the 65,351 routed nets) and each net's total
capacitance and summed resistance from ``SS.spef``. It fits resistance per layer and per via over
all nets, and capacitance per layer over the 63,719 signal nets without a non-default rule, by
least squares with the variance taken in proportion to the net's value and Huber weights against
outliers. The 1,632 clock nets, 350 of which have the tree's double-spacing rule, get a
capacitance fit of their own, used for the placement figure only. The units are those of the
first Liberty library read, kohm/um and fF/um, which we confirmed on the estimate's own SPEF (a
40.5 um global route of ``_00000_`` gives 6.13 fF). ``flow/scripts/layer_rc.tcl`` is now the
script's output, made with::

    python3 scripts/fit_layer_rc.py build/flow/results/asap7/wcb/base/6_final.odb \
        SS.spef flow/scripts/layer_rc.tcl --corner SS --other-corner TT=TT.spef --other-corner FF=FF.spef

where the database and SPEF files were release 1.0's. The script fails on a SPEF that lacks any
routed net (``tests/test_fit_layer_rc.py``).

Fitted values
-------------

.. list-table::
   :header-rows: 1

   * - layer
     - R fitted (kohm/um)
     - R platform
     - C fitted (fF/um)
     - C platform
     - signal wire (um)
     - clock wire (um)
   * - M1
     - kept
     - 7.04e-2
     - kept
     - 1e-10
     - 0
     - 0
   * - M2
     - 3.000e-2
     - 4.623e-2
     - 0.1767
     - 0.1845
     - 61,435
     - 7,468
   * - M3
     - 3.131e-2
     - 3.633e-2
     - 0.1559
     - 0.1540
     - 142,691
     - 9,653
   * - M4
     - 1.801e-2
     - 2.031e-2
     - 0.1937
     - 0.1894
     - 77,179
     - 9,638
   * - M5
     - 1.899e-2
     - 1.930e-2
     - 0.1540
     - 0.1716
     - 35,428
     - 4,550
   * - M6
     - 1.187e-2
     - 1.186e-2
     - 0.2005
     - 0.1761
     - 29,258
     - 1,394
   * - M7
     - 1.250e-2
     - 1.253e-2
     - 0.1891
     - 0.1470
     - 2,523
     - 11

Vias V1 to V3 fit to 17.4, 17.7 and 17.8 ohm, V4 and V5 to 12.2 and 12.3 ohm and V6 to 8.6 ohm,
against the 17.2, 11.8 and 8.2 ohm that the extraction is given. The 1 to 4% excess is most likely
the wire beyond the centre line at each via, which the fit charges to the via. V7 and V8 carry no
signal and keep their values, and so do M8 and M9, which feed the power-grid analysis. The
placement figures are the means of these values over the routed length: 2.51e-2 kohm/um and 0.1717
fF/um for signals (platform 3.23e-2 and 0.1733), and 2.45e-2 kohm/um and 0.1580 fF/um for clocks,
where the previous file took M5's 1.93e-2 and 0.1716.

The resistance fit is close to exact: 90% of the nets lie within -0.5% and +0.3% of it. The
capacitance fit is unbiased in total (extracted over fitted 0.991) but scatters by -41% to +25%
per net (5th to 95th percentile), and long nets scatter as much as short ones. That spread is
coupling, which depends on a net's neighbours and which no per-layer figure can carry. The
statistical error of each layer's value is under 1%, but M5 and M7 are the least certain. M5 is
mostly used together with M4 and M6 on the same nets, and other weightings give 0.160 (nets with
85% of their wire on M5) to 0.168 fF/um. M7 has 2,523 um of signal wire on few nets. M1 has no
routed wire at all, because every pin is reached with a V1 via from M2, so it keeps the
platform's values. The clock is not routed on M5 as the previous file assumed: 52% of the clock
wire is on M2 and M3, in the drops to the sinks.

Step before and after
---------------------

We read ``5_1_grt.odb`` in OpenROAD with the flow's slow and fast libraries and the flow's SDC,
ran ``global_route`` again with the layer limits and adjustments of
``flow/scripts/route_global_pre.tcl`` (no overflow, 491,527 um), and timed every endpoint after
``estimate_parasitics -global_routing`` with the old and with the new file. The reference is
``6_final.odb`` with sign-off's SPEF, the same libraries and SDC. Endpoints are matched by pin
name, and all 38,478 setup and 38,474 hold endpoints match. The 727 drivers that the reference
leaves without parasitics drive no routed net: the tree's 664 dummy loads, unused input ports
and unused macro outputs. The table gives extracted minus
estimated slack on the 200 worst endpoints of the extracted database, in ps. A negative figure
means extraction is worse than the estimate, and the 10th percentile is the value that 90% of the
endpoints lie above.

.. list-table::
   :header-rows: 1

   * - check (200 worst extracted)
     - file
     - median
     - 10th percentile
     - 5th percentile
     - lowest
   * - setup SS, global route
     - before
     - -5.7
     - -21.7
     - -22.8
     - -41.5
   * - setup SS, global route
     - after
     - -9.9
     - -25.3
     - -26.9
     - -43.0
   * - hold FF, global route
     - before
     - -5.9
     - -10.5
     - -11.0
     - -12.7
   * - hold FF, global route
     - after
     - -6.5
     - -10.8
     - -11.8
     - -14.8
   * - hold SS, global route
     - before
     - -1.2
     - -3.2
     - -4.5
     - -15.2
   * - hold SS, global route
     - after
     - -1.2
     - -3.1
     - -5.6
     - -18.8
   * - setup SS, tree
     - before
     - -29.0
     - -52.8
     - -55.1
     - -63.7
   * - setup SS, tree
     - after
     - -36.7
     - -61.8
     - -64.5
     - -73.5
   * - hold FF, tree
     - before
     - -5.7
     - -10.6
     - -12.2
     - -18.2
   * - hold FF, tree
     - after
     - -2.5
     - -8.7
     - -12.4
     - -18.4
   * - hold SS, tree
     - before
     - -0.5
     - -3.0
     - -4.6
     - -19.7
   * - hold SS, tree
     - after
     - -0.5
     - -4.6
     - -5.6
     - -22.4

The tree rows are ``4_cts.odb`` with ``estimate_parasitics -placement``. The worst estimated
slacks were +5.7 ps setup and +5.4 ps hold before, -2.5 and +7.2 ps after, at global route. The
global route we ran again is not the flow's incrementally repaired one, which had +10.1 ps.

The fitted values do not reduce the step. Setup moves about 4 ps the wrong way at global route
and 8 ps at the tree, hold at FF is unchanged at global route and 3 ps better at the tree. With
the six ECO swaps undone in the reference, so that both netlists are the same, the setup step on
the 200 worst is -16.2 / -36.0 / -55.5 ps (median, 10th percentile, lowest) before and
-20.4 / -39.8 / -57.1 ps after, and the pre-ECO worst of -18.75 ps is reproduced.

The cause is the length, not the figure per micron. Global routes are 28% longer than the routed
wires (447,551 against 348,514 um of signal wire), about 0.63 um more per pin from the gcell grid.
The estimate thus puts 1.6 times the extracted capacitance on nets under 5 um, while nets over 60
um come out right (extracted over estimated 1.00), and it puts 1.26 times the extracted capacitance
on the clock nets. On the 200 worst setup endpoints the estimated capture clock arrives 15 ps later
than the extracted one (10 ps after the fit), which gives the estimate skew that the routed tree
does not have. We also tried all layer capacitances 16% and resistances 8% lower: the clock then
matches, but the data paths come out 57 ps optimistic. A per-layer figure cannot correct an error
that is per net, so the clock nets would need an estimate of their own.

Margins
-------

The 200 worst extracted endpoints are chosen because they fell, so they overstate what a repaired
endpoint loses, and the 200 worst estimated ones understate it. For hold we therefore measured
the 5,191 endpoints driven by a hold buffer, which are the ones the hold repair puts at the
margin. At FF, after the fit, their step is -0.8 ps at the median, -4.5 ps at the 10th percentile
and -6.1 ps at the 5th percentile (lowest -15.3 ps, at an endpoint estimated at +27.2 ps).
Hold at SS is never the limiting corner (worst +25.2 ps extracted).

.. list-table::
   :header-rows: 1

   * - setting
     - now
     - recommended
     - reason
   * - ``HOLD_SLACK_MARGIN``
     - 12 ps
     - 6 ps
     - The step at FF on hold-buffered endpoints is 6.1 ps at the 5th percentile, and release 1.0's
       12 ps margin left 6.57 ps at its worst endpoint, a step of 5.4 ps.
   * - ``SETUP_SLACK_MARGIN``
     - 10 ps
     - 25 ps
     - The step on the 200 worst setup endpoints is 25.3 ps at the 10th percentile after the fit,
       and release 1.0's own worst endpoint lost 28.9 ps, which the 10 ps margin left to the swap
       ECO.

With the platform's values kept instead, the setup figure would be 21.7 ps and the hold figure
5.5 ps. A smaller hold margin saves hold buffers, and the larger setup margin costs repair area
on the 181 endpoints estimated within 50 ps, so both are a choice for the flow's owner.

Not checked
-----------

The new file has not been run through the flow, so the margins rest on release 1.0's database and
on a global route run again outside the flow. Only the ``func``/``shift`` merged flow SDC was
timed, with the flow's libraries and not sign-off's edited sequential views. TT was not timed,
since its extraction equals SS and FF. The per-net correction for global route lengths and a
separate clock estimate were not tried.