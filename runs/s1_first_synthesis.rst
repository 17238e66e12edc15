s1: first synthesis of the whole RTL
====================================

The first synthesis of the whole RTL at four lanes, a plain Yosys ``synth`` mapped to the
ASAP7 RVT cells, came to about 102,700 cells, twice the planned 49,000. A lane alone was
10,500 to 12,400 cells against 4,500, so ``NUM_LANES`` was set to 2 before the flow's first
run. The flow's synthesis (``make synth``, hierarchical, ABC speed script at 1,000 ps, LVT,
RVT and SLVT) then gave::

    95209 1.59E+04 cells
    Chip area for top module '\sidelink_detector': 15938.216420
      of which used for sequential elements: 3661.096320 (22.97%)

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - list decoder
     - 39,641
   * - correlator lanes (2)
     - 27,291
   * - decision and candidate unit
     - 9,683
   * - ring node and registers
     - 6,908
   * - core configuration and status
     - 5,915
   * - de-rate-matcher
     - 1,819
   * - symbol store
     - 1,427
   * - pass-through
     - 1,088
   * - result egress
     - 761
   * - RE ingress
     - 634

No setting of ``NUM_LANES`` from 2 to 8 comes within 10% of 50,000 cells, so the planned
size was corrected in the specification ("Size") and nothing was padded or cut. Lanes cost
about 13,500 cells each, so four lanes would place about 125,000 cells.
