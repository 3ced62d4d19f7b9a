Samphire-SF documents
=====================

Samphire-SF is a page-classifying snoop filter for a 128-core server
processor, built on ASAP7 at 1.0 GHz as a top level with eight hardened bank
partitions. Its documents are these.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - `Samphire-SF interface <interface.rst>`_
     - ports, flits, credits, page states, ordering, registers, resets and
       system assumptions of ``sf_top`` and ``sf_bank``, fully enough to
       verify either level
   * - `Samphire-SF specification <specification.rst>`_
     - the design, pipeline, pending table, throughput, clocking, port
       budgets, floorplan, power grid, sizes and risks
   * - `Samphire-SF integration notes <integration.rst>`_
     - what the chip must provide to the block and what it may rely on
   * - `Design review <design_review.rst>`_
     - the faults found when the design was reviewed, their fixes and the
       tests that cover them
