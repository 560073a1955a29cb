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
   Virtual-array assembler: floorplan                outline, macro rows, pins, grid and scan
                                                     plan, with derived sizes
   Virtual-array assembler: slot protocol            rules settled by the Murphi models
   Virtual-array assembler: verification             bench runs, checks, figures and results
   Virtual-array assembler: own checks               the project's own sign-off scripts
   ================================================  ==========================================
