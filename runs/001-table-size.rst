Run 001: table size from the first synthesis
============================================

The partition was synthesized at the slow corner with the project's
synthesis script and constraints, once for each table size, to set
``TABLE_ENTRIES`` nearest the planned 37,000 cells.

.. list-table::
   :header-rows: 1

   * - K
     - Cells
     - Registers
   * - 64
     - 35,448
     - 8,025
   * - 72
     - 38,259
     - 8,648
   * - 80
     - 40,368
     - 9,264

An entry costs about 350 cells and 78 registers (its 64-bit key, valid bit,
bucket, compare and clock gate), so K = 68 lands at about 36,850 cells, the
nearest to 37,000.  We set K = 68 in commit 90b8d3f.  Above 64 entries the two
payload memories become ``fakeregfile_128x64``, which the floorplan places by
their position in the hierarchy, so nothing else changed.

The synthesis estimate of slack (ideal clocks, fan-out wires) was -816 to
-838 ps at every size, which is the table's unregistered paths before repair,
and is judged at placement instead (run 002).
