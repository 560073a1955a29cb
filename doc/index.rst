.. ===========================================================================
.. index.rst : contents of the block's documents
.. ===========================================================================

===================================
Virtual-array assembler: documents
===================================

The documents of the virtual-array assembler are listed below, starting with
the external behaviour.

.. table:: Documents

   ================================================  ==========================================
   Title                                             Contents
   ================================================  ==========================================
   Virtual-array assembler: interface                ports, registers and behaviour at the
                                                     boundary
   Virtual-array assembler: design specification     architecture, latency budget, clock
                                                     gating, test, power, floorplan plan and
                                                     final revision
   Virtual-array assembler: design review            failing cases found in the plan and their
                                                     fixes
   Virtual-array assembler: integration notes        what the chip provides and receives
   ================================================  ==========================================
