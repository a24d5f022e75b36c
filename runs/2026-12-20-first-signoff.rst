First whole sign-off run
========================

The first routed database went through every stage to GDS and through a whole
``signoff run`` (output folder ``full1``). Its netlist came from synthesis with
``ABC_AREA = 1`` and from the RTL before two later changes (Icarus-compatible
table forms, proven equivalent, and the counter unit's input registers), and
its scan chains were not stitched. The run was made to find what the flow
misses before the release configuration is run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Other
     - Time (8 threads)
   * - detailed placement, ideal clocks
     - +0.48 / 0 ns
     -
     - 9 min
   * - clock tree, after repair
     - 0 / 0 ns
     - hold +0.03 ns, 745 hold buffers
     - 2 min
   * - global route
     - 0 ns
     - no overflow, 6.6 m of wire
     - 7 min
   * - detailed route
     -
     - 0 violations, 0 antenna violations
     - 46 min
   * - sign-off extraction, slow, ``func``
     - -1.53 ns, one endpoint
     - hold -0.28 ns at slow, -0.17 ns at fast
     -

Passed: lock, design, bench, coverage, size (92,670 logic cells against
93,000), mutants, gatesim, equiv, antenna, grid, placement, macros,
parasitics, corners, sdc, power, routing, ir (0.55% drop at the workload's
159 mW, against 1.6%), lvs.

Failed, with cause and fix:

.. list-table::
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause
     - Fix
   * - slack
     - ``setup/func/slow_1p08V_125C: -1.5345 ns ... u_port0/u_gem/event_port_range$_DFF_PN0_/Q to u_port0/u_counters/u_clock_gate/u_cell/GATE``
     - an event pulse from the GEM unit drives the counter unit's clock-gate
       enable across the port, and the gate's clock arrives early
     - the counter unit registers every input on the free clock first
       (commit cb6ca3f)
   * - slack
     - ``hold/func/slow_1p08V_125C: -0.27618 ns ... input_computed[7]$_DFFE_PP_/Q to u_port1/u_counters/u_counter_ram/u_macro/A_DIN[7]; 17 of 12986 endpoints miss``
     - SRAM input hold (review R7) after extraction
     - macro clock pins ahead of their registers, hold repair in the ECO stage
   * - electrical
     - ``capacitance ... u_port0/u_counters/snap_word[55]$_DFFE_PP_/Q 428 fF (at most 300)``, ``slew ... A_BIST_ADDR[2] 0.9472 ns (at most 0.5952)``
     - long nets to the APB unit and the MBIST bus, repaired against the
       flow's estimate and not the extraction
     - repair margins and a repair in the ECO stage
   * - clocks
     - ``slew/func/typ_1p20V_25C: 420.55 ps (at most 150), u_port0/u_counters/snap_word[55]$_DFFE_PP_/CLK``
     - a gated branch of the counter unit
     - tree settings and the ECO stage
   * - structure, constrained, exceptions
     - ``16 constant outputs ... scan_out[0]``, ``11561 endpoints are unconstrained ... SCD``
     - scan chains not stitched
     - stitching after global placement
   * - crossings
     - ``736 crossings with no [[crossing]] entry``
     - not listed yet
     - entries with their schemes and reasons in ``signoff/usrx.toml``
   * - rtl
     - ``52 of 11557 registers' next states differ from the RTL: u_port0.u_chien.term[1][0]``
     - the layout is older than the RTL it was compared with
     - the next run is built from the current RTL

The DRC deck's result of this run is not recorded here; it had not finished
when this record was written.
