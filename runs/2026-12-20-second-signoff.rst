Second whole sign-off run
=========================

Run ``base`` took the committed configuration (default ABC script, RTL of
commit cb6ca3f) from synthesis to GDS with stitched scan chains, the macro
clock pins set ahead of their registers, repair margins below the slew and
capacitance limits, and post-tree hold repair; ``signoff run`` then judged it
(output folder ``full2``). The fixes since the first run came from that run's
report.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (slow, ``func``)
     - Other
   * - detailed placement, ideal clocks
     - +0.15 / 0 ns
     - starting utilization 52.9%, 55.0% placed
   * - clock tree, after repair
     - met
     - 820 hold buffers; macro clock pins at 2.24 to 2.32 ns
   * - global route
     - met
     - no overflow (30.3% of the resources used)
   * - detailed route
     -
     - 0 violations, 0 antenna violations
   * - flow's final report
     - +0.37 / 0 ns
     - hold -0.08 ns, utilization 59.8%
   * - sign-off extraction
     - +0.239 / 0 ns
     - see below

Sign-off slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - slow
     - +0.239
     - -0.056 (5 endpoints)
   * - ``func``
     - typical
     - +1.695
     - -0.056 (9 endpoints)
   * - ``func``
     - fast
     - +2.523
     - -0.081 (20 endpoints)
   * - ``shift``
     - slow
     - +2.815
     - -0.056
   * - ``shift``
     - typical
     - +5.165
     - -0.056
   * - ``shift``
     - fast
     - +6.412
     - -0.081

The remaining misses and their causes:

.. list-table::
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause
   * - slack
     - ``hold/func/fast_1p32V_m40C: -0.080984 ns ... u_mbist/bist_address[6]$_DFFE_PN0P_/Q to u_port1/u_counters/u_counter_ram/u_macro/A_BIST_ADDR[6]; 20 of 24763 endpoints miss``
     - SRAM input hold after extraction on a few pins that the post-tree
       repair left within its estimate
   * - electrical
     - ``slew ... u_apb/_1673_/B1 3.615 ns (at most 2.507)``, ``capacitance ... u_port0/u_counters/snap_word[54]$_DFFE_PP_/Q 339.9 fF (at most 300)``
     - a high-fanout net in the APB unit and the snapshot nets that cross
       the die to it, which the flow's estimate rated under the limits
   * - clocks
     - ``slew/func/typ_1p20V_25C: 173.88 ps (at most 150), u_mbist/phase[2]$_DFF_PN0_/CLK; 2 of 11677 pins over``
     - the MBIST unit's gated branch
   * - crossings
     - ``u_port0.u_counters.staged_snap_onu[0] takes u_apb.request_data with no select, enable or clock gate``
     - the counter unit's input register takes the snapshot's ONU every cycle
       since commit cb6ca3f; it is used only one cycle after the
       synchronized request, so the crossing is listed with scheme
       ``other`` and its reason, and an enable at that register is the
       proper fix for the next RTL change

Passed in this run: lock, design, bench, size, structure (scan chains now
stitched), parasitics, placement, coverage, corners, equiv, antenna, grid,
macros, gatesim, mutants, constrained, exceptions, sdc, power.

Against the first run: setup at slow from -1.53 to +0.239 ns, hold at slow
from -0.276 ns on 17 endpoints to -0.056 ns on 5, capacitance misses at slow
from 29 to 6 pins, slew misses from 52 to 11, clock slew from 420 to 174 ps,
and structure, constrained and exceptions from failing to passing.
