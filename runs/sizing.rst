Sizing
======

``CONTEXTS`` sets the slice's area most. Synthesis of the slice at the slow
corner at RTL commit edf74f4 gave these counts, the twenty SRAMs included:

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - cells
   * - 32
     - 18,560
   * - 56
     - 30,586
   * - 60
     - 32,491
   * - 61
     - 33,066
   * - 62
     - 33,321
   * - 63
     - 33,908
   * - 64
     - 33,479
   * - 68
     - 36,395
   * - 72
     - 38,153
   * - 96
     - 51,253

At 64 the slice has 6,814 flops and 4,137 um2 of standard cells besides the
28,090 um2 of SRAMs. The top's own logic synthesized to 17,089 cells with
3,259 flops, with the slices as black boxes, and to 36,512 logic cells after
placement repair. The model's sustained rate is 3.075 lookups per cycle at 16
contexts, 3.527 at 32, 3.768 at 64 and 3.857 at 96, against 2.5 required.
