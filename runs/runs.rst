Runs
====

Each row is one run of the flow from a clean stage database. Timing is at SS
(0.63 V, 100 C) with scan flops, clock gates, 5% OCV derates, 10% on the SRAMs
and 30 ps of setup uncertainty. Until the clock tree is built the clocks are
ideal. Every figure rests on the fakeram models, and the top's on the slice's
views (early ones before slice-route-1, routed ones from top-place-2), so all
are estimates. Hold is at FF where marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - slice-place-1
     - 1ee2c8d
     - detailed placement
     - +82.8
     - 0
     - +12.0
     - 0 (global route probe)
     - not routed
     - 12,860
     - 1,881
   * - slice-place-2
     - 0905a8e
     - detailed placement
     - +63.2
     - 0
     - +9.7
     - not run
     - not routed
     - 12,872
     - 1,905
   * - top-place-1
     - eefc5e9
     - detailed placement
     - -115.5
     - -192.4
     - +13.2
     - 0 (global route probe)
     - not routed
     - 25,142
     - 4,544

   * - slice-route-1
     - f100ef6
     - GDS, sign-off
     - +23.5 (extracted)
     - 0
     - +8.4 (FF)
     - 0
     - 0 router markers, drc pass
     - 15,561
     - 2,160
   * - slice-route-2
     - 874e2d3
     - GDS, sign-off PASS
     - +57.4 (extracted)
     - 0
     - +8.5 (FF)
     - 0
     - 0 router markers, drc pass
     - 15,491
     - 2,198
   * - top-cts-1
     - a57c906
     - clock tree
     - -39.8
     - -39.8
     - +1.4 (FF)
     - not routed
     - not routed
     - 32,960
     - 5,316
   * - slice-route-3
     - 098d074
     - GDS, sign-off PASS
     - +57.4 (extracted)
     - 0
     - +8.5 (FF)
     - 0
     - 0 router markers, drc pass
     - 15,491
     - 2,198
   * - top-place-2
     - a78dfcc
     - detailed placement
     - +29.1
     - 0
     - +13.4
     - not run
     - not routed
     - 25,333
     - 4,629
   * - top-cts-2
     - a78dfcc
     - clock tree
     - +22.5
     - 0
     - +2.9 (FF)
     - not routed
     - not routed
     - not read (6,185 hold buffers)
     - not read
   * - top-route-2
     - a78dfcc
     - global route, stopped at its floor
     - 0.0
     - 0
     - -13.5 (FF)
     - 0
     - not routed
     - not read (9,863 hold buffers)
     - not read
   * - top-cts-3
     - 821d8a4
     - clock tree
     - +25.5
     - 0
     - +3.9 (FF)
     - not routed
     - not routed
     - not read (1,696 hold buffers)
     - not read
   * - top-route-3
     - 6a3c373
     - GDS, sign-off FAIL
     - +44.9 (extracted)
     - 0
     - -11.5 (FF)
     - 0
     - 74 router markers (68 at slice pins), drc pass
     - 30,553
     - 5,216
   * - top-eco-1
     - d404633
     - hold repair on routed wires, stopped
     - +44.9 (before)
     - 0
     - -11.5 before, +6.0 estimated
     - 0
     - 405,412 markers in the first pass
     - 30,553 and 35 hold buffers
     - not read
   * - slice-route-4
     - f684f68
     - GDS, sign-off FAIL
     - +70.8 (extracted)
     - 0
     - +8.6 (FF)
     - 0
     - 0 router markers, drc pass
     - not read
     - 2,201
   * - slice-route-5
     - 9c8806a
     - GDS, sign-off PASS
     - +72.9 (extracted)
     - 0
     - +10.5 (FF)
     - 0
     - 0 router markers, drc pass
     - 15,498
     - 2,200
   * - slice-route-6
     - b37476c
     - GDS, sign-off FAIL
     - +24.8 (extracted)
     - 0
     - +11.1 (FF)
     - 0
     - 0 router markers, drc pass
     - not read
     - not read
   * - slice-route-7
     - db2b724
     - GDS, sign-off PASS (clean checkout)
     - +53.1 (extracted)
     - 0
     - +10.4 (FF)
     - 0
     - 0 router markers, drc pass
     - 15,553
     - 2,205
   * - slice-eco-1
     - 163d058
     - layout ECO of slice-route-7 to GDS, sign-off PASS but for the record row
     - +21.7 (extracted)
     - 0
     - +11.4 (FF)
     - 0
     - 0 router markers, drc pass
     - 15,610
     - 2,212
   * - slice-eco-2
     - working tree after 72dc96a
     - layout ECO with the pin strips closed but for 0.2 um around pins and kept wires
     - not read
     - 0
     - not read
     - 0
     - 0 router markers; 11 at the top against the top's wires
     - 15,610
     - 2,212
   * - slice-eco-3
     - adc7f91
     - layout ECO clear of the top's wires, sign-off PASS (recorded)
     - +24.1 (extracted)
     - 0
     - +10.5 (FF)
     - 0
     - 0 router markers, drc pass
     - 15,610
     - 2,212
   * - top-route-4
     - d4657c3
     - GDS, sign-off OPEN
     - +31.7 (extracted)
     - 0
     - -6.7 (FF)
     - 0
     - 0 router markers, drc pass
     - 30,719
     - 5,226
   * - top-route-5
     - ee7cb03
     - global route, stopped in hold repair
     - not read
     - not read
     - +4.2 (FF, repair estimate)
     - not read
     - not routed
     - not read (5,207 hold buffers at the stop)
     - not read
   * - top-route-6
     - fc27972
     - global route, stopped at its floor
     - -3.3
     - -3.3
     - -6.5 (FF)
     - 0
     - not routed
     - not read
     - not read
   * - top-route-7
     - 4d0be91
     - routed and ECO to GDS, whole sign-off
     - +14.4
     - 0
     - +3.6 (FF)
     - 0
     - 0 markers, deck pass
     - 31,211
     - 5,263
   * - top-route-8
     - 8b2e976
     - ECO of top-route-7 rerun, whole sign-off PASS
     - +12.1
     - 0
     - +3.6 (FF)
     - 0
     - 0 markers, deck pass
     - 31,213
     - 5,263
   * - top-route-9
     - db2b724
     - GDS, sign-off PASS (clean checkout, no ECO needed)
     - +8.2 (extracted)
     - 0
     - +1.7 (FF)
     - 0
     - 0 markers, deck pass
     - 32,406
     - 5,481
   * - top-eco-1
     - adc7f91
     - ECO revision on top-route-9 with the views of slice-eco-3, nothing to repair, sign-off PASS (recorded)
     - +8.2 (extracted)
     - 0
     - +1.7 (FF)
     - 0
     - 0 markers, deck pass
     - 32,406
     - 5,481

   * - release-1.0.1 slice
     - b1d91a2
     - GDS of both revisions from an empty build folder, sign-off PASS under the release bars; DEFs equal slice-route-7 and slice-eco-3
     - +53.1 / +24.1 (extracted)
     - 0
     - +10.4 / +10.5 (FF)
     - 0
     - 0 markers, deck pass
     - 15,553 / 15,610
     - 2,205 / 2,212
   * - release-1.0.1 top
     - b1d91a2
     - GDS of both revisions from an empty build folder, sign-off PASS under the release bars; DEFs equal top-route-9 and top-eco-1
     - +8.2 (extracted)
     - 0
     - +1.7 (FF)
     - 0
     - 0 markers, deck pass
     - 32,406
     - 5,481
   * - slice-gate-1
     - 1bd3df7, with the flow of fedbefd and the top-of-channel buffer
     - global route (stopped in detailed route); ICGx5_ASAP7_75t_R gates, top-of-channel buffer kept, loop 148.0 ps
     - +29.6
     - 0
     - +14.0 (FF)
     - 0
     - not routed
     - 16,041
     - 2,243
   * - slice-gate-2
     - 3652dcd, with the flow of fedbefd and the top-of-channel buffer
     - global route (stopped in detailed route); ICGx8DC_ASAP7_75t_SL gates, top-of-channel buffer kept, loop 163.6 ps
     - +21.8
     - 0
     - +14.4 (FF)
     - 0
     - not routed
     - 15,862
     - 2,231
   * - slice-gate-3
     - fedbefd
     - GDS and views, sign-off passed but for the record; loop 194.1 ps, macros at 184.1 to 202.2 ps, 22.10 mW
     - +61.6 (extracted)
     - 0
     - +10.9 (FF)
     - 0
     - 0 markers, deck pass
     - 15,695
     - 2,218
   * - top-gate-1
     - 355ace4
     - GDS and views from slice-gate-3's views, sign-off FAIL on clock-pin slew at TT (62.4 ps) and the record; 114.47 mW
     - +45.5 (extracted, flow), +63.9 (sign-off)
     - 0
     - +12.0 (FF, flow), +1.8 (FF, sign-off)
     - 0
     - 0 markers, deck pass
     - 32,726
     - 5,500
   * - slice-eco-4
     - 355ace4
     - layout ECO of slice-gate-3 to GDS; setup repair on estimates at margin 0
     - -23.9 (extracted)
     - -23.9
     - not read
     - 0
     - 0 markers
     - 15,749
     - 2,225
   * - slice-eco-5
     - d221ec9
     - layout ECO of slice-gate-3 to GDS; 116 added, 62 removed, 5 resized, loop 104.2 ps
     - +44.9 (extracted)
     - 0
     - +5.9 (FF)
     - 0
     - 0 markers
     - 15,749
     - 2,225
   * - top-eco-2
     - d221ec9
     - routed top of top-gate-1 with slice-eco-5's views, 0 cells changed
     - +45.5 (extracted, flow)
     - 0
     - +12.0 (FF, flow)
     - 0
     - 0 markers
     - 32,726
     - 5,500

Cells exclude taps and endcaps (2,172 in the slice, 4,499 in the top) and,
for the top, the four slices and the SRAMs.
