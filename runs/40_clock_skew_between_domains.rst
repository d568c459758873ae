Skew between the two clocks that each revision leaves
=====================================================

The constraints time ``lite_clk`` against ``core_clk`` with coinciding
edges at the pins, and the committed coefficients and the read data cross
between the domains with no synchronizer. How far ``axil_clk`` may lead or
lag ``clk`` at the pins follows from the worst setup and hold slack of the
paths between them, which the flat timing check now records in each
session (``checks/flat_timing``). A later ``axil_clk`` spends the setup slack
from ``lite_clk`` into ``core_clk`` and the hold slack the other way, an
earlier one the reverse.

The layouts of releases 1.0 to 1.3 were built again on this machine in a
clean checkout of commit ``1cc9937``, with ``make signoff RELEASE=1.1``,
``1.2`` and ``1.3`` limited to sign-off's extraction (``SIGNOFF_ARGS='--only
parasitics'``, no project checks), so that every ECO read the parasitics of
its own base as in the closing runs. The sign-off runs of these releases
were not repeated. The flat timing check then ran on each revision's
layouts and parasitics at SS and FF in functional mode. Its setup and hold
figures equal those recorded for the same revisions in runs 21, 26 and 31,
so the rebuilt layouts are the signed-off ones as far as timing shows. The
same checkout moved to commit ``259dec2``, whose top floorplan script takes
the east strip of release 1.4, built the tops of all eight revisions again,
and their 15 final DEF and GDS files came out byte for byte the same.

.. list-table::
   :header-rows: 1

   * - Revision
     - Flat setup SS / hold FF (ps)
     - Lite to core, setup SS / hold FF
     - Core to lite, setup SS / hold FF
     - ``axil_clk`` may lead / lag (ps)
   * - base, fix
     - +36.1 / +5.5
     - +145.3 / +13.6
     - +182.3 / +11.6
     - 13.6 / 11.6
   * - eco, fix_eco
     - +35.4 / +4.4
     - +145.3 / +8.6
     - +182.3 / +6.7
     - 8.6 / 6.7
   * - lp
     - +37.9 / +6.6
     - +143.0 / +10.9
     - +126.3 / +12.4
     - 10.9 / 12.4
   * - lp_eco
     - +37.1 / +6.0
     - +143.8 / +7.2
     - +125.5 / +7.4
     - 7.2 / 7.4
   * - area
     - +47.5 / +3.9
     - +167.5 / +9.5
     - +194.7 / +14.1
     - 9.5 / 14.1
   * - area_eco
     - +47.7 / +5.9
     - +167.6 / +6.1
     - +194.6 / +9.1
     - 6.1 / 9.1

Hold at FF binds in both directions in every revision, and the setup paths
leave over 100 ps. The hold figures count each revision's own uncertainty
(5 ps, 10 ps in the ECO revisions) as spent, which is why the ECO revisions
read about 5 ps less. The speed revisions' figures come from the flat timing
of run 39. The check fails when either direction has no path, as it did
with a false path from ``lite_clk`` to ``core_clk`` added to the base
constraints.

Not run: shift mode, where both clocks run at 10 ns, and the TT corner.
