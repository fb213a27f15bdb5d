Tomintoul-HHA documents
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - `Tomintoul-HHA architecture <plan.rst>`_
     - The specification: design, pipelines, crossing, resets, timing,
       floorplan and power
   * - `Interface <interface.rst>`_
     - Ports, registers, phases and resets as seen from outside
   * - `Design review <design_review.rst>`_
     - Faults found in the plan, their fixes and the runs that cover them
   * - `Integration notes <integration.rst>`_
     - What the chip provides and what is delivered
