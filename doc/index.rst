=================
Instruction cache
=================

These are the documents of the instruction cache ``icache``.

=======================================  ============================================
Document                                 Contents
=======================================  ============================================
Instruction cache specification          The design, with its floorplan and clocking
Instruction cache interface              What is seen at every port and register
Instruction cache design review          Findings against the architecture, and
                                         the tests that cover them
Instruction cache integration notes      What the cluster top must provide and keep
Instruction cache pin map                Every signal pin by edge and position,
                                         generated from the abstract
=======================================  ============================================
