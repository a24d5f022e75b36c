ECO stage and third sign-off run
================================

The ECO stage (``make -C flow eco``) ran on the routed layout of run ``base``
with sign-off's own parasitics from run ``full2``, which are about 12%
heavier than the flow's at the slow corner. It repaired slew, capacitance and
hold on each corner's parasitics, repaired the nets it made on estimates,
legalized only new and resized cells, rerouted the touched nets with antenna
rounds, added fill and wrote ``base_eco`` to GDS, in 32 minutes at 6 threads.
The router finished with 0 violations and 0 antenna violations. A whole
``signoff run`` then judged ``base_eco`` (output folder ``full4``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full2`` (before the ECO)
     - ``full4`` (after the ECO)
   * - setup WNS, slow ``func``
     - +0.239 ns
     - +0.235 ns
   * - hold WNS, slow
     - -0.056 ns (5 endpoints)
     - +0.037 ns
   * - hold WNS, fast
     - -0.081 ns (20 endpoints)
     - -0.031 ns (2 endpoints)
   * - slew misses, slow
     - 11 pins
     - 0
   * - capacitance misses, slow
     - 6 pins
     - 0
   * - clock slew, typical
     - 173.88 ps on 2 pins
     - 173.41 ps on 2 pins

The two hold misses are both at ``A_BIST_DIN[26]`` of port 1's counter memory::

    hold/func/fast_1p32V_m40C: -0.031482 ns (at least 0),
      u_mbist/bist_pattern[0]$_DFFE_PN0P_/Q to
      u_port1/u_counters/u_counter_ram/u_macro/A_BIST_DIN[26]; 2 of 24763 endpoints miss

The ECO's buffering of the MBIST pattern net shortened that path. A second
ECO round with a hold margin of about 0.05 ns is the next step. The clock slew
misses are two MBIST registers hung on a gated branch with no leaf net within
200 um that has room. The verdict of ``full4`` listed its electrical check as
failing only because the two pending rows for slew and capacitance had nothing
left under them, and those rows were removed. Its DRC and LVS had not
finished when this record was written; the same layout before the ECO passed
both in ``full2``.
