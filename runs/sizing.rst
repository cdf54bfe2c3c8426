Sizing
======

``CONTEXTS`` sets the slice's area most. The first sweep, at RTL commit
edf74f4, gave these counts from synthesis at the slow corner, the twenty SRAMs
included:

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

The RTL then changed on two timing paths (commit 3c2f7d6), and a second sweep
at that RTL set ``CONTEXTS``:

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - cells
     - registers
   * - 56
     - 30,695
     - 6,037
   * - 60
     - 32,883
     - 6,429
   * - 61
     - 33,178
     - 6,527
   * - 62
     - 33,279
     - 6,625
   * - 64
     - 34,509
     - 6,822

60 comes nearest the estimate of 33,000 cells, 117 below it, and is the
setting in ``rtl/lpm_pkg.sv``. The RTL handles a count that is not a power of
two: the pointers wrap at ``CONTEXTS - 1`` and the free-context search pads to
a power of two with zeros. At 60 the sustained rate is 3.772 lookups per cycle.

In the first sweep, at 64 the slice had 6,814 flops and 4,137 um2 of standard cells besides the
28,090 um2 of SRAMs. The top's own logic synthesized to 17,089 cells with
3,259 flops, with the slices as black boxes, and to 36,512 logic cells after
placement repair. The model's sustained rate is 3.075 lookups per cycle at 16
contexts, 3.527 at 32, 3.768 at 64 and 3.857 at 96, against 2.5 required.
