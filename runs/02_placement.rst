Placement and the queue read path
=================================

The first placement of the 6-tap RTL (commit d256df8, ``make place``) met hold but missed setup at ``ss_100C_1v60``:

.. code-block:: text

   corner          setup WNS  setup TNS   hold WNS   hold TNS
   ss_100C_1v60       -0.293     -1.844      0.208      0.000
   ff_n40C_1v95        3.357      0.000      0.048      0.000

Every failing endpoint was a bit of ``u_queue/read_data``. The queue banks give their read data after the falling edge, and the four-way class select then had to cross the 2 by 2 queue group (about 1.02 mm by 0.86 mm) in the remaining half period, the same shape of path that DR-8 found for the frame buffers. The clock tree step of that run reached +0.011 ns, but global routing with routed parasitics read -2.07 ns on the same paths, and the run was stopped there.

The fix went into the RTL (commit 956d9a3). Each queue bank's word is now registered beside its read pins, behind a clock gate enabled by that bank's read, and the class select takes the following cycle. The queue's read latency grows from 2 to 3 cycles, and the frame builder's write pipeline gained the matching stage. Its cost is 128 flip-flops and four clock gates.

The next placement (``make place`` on commit 956d9a3) met setup with margin:

.. code-block:: text

   corner          setup WNS  setup TNS   hold WNS   hold TNS
   ss_100C_1v60        0.759      0.000      0.197      0.000
   ff_n40C_1v95        3.811      0.000      0.044      0.000

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at ``ss_100C_1v60``
     - -0.293 ns
     - +0.759 ns
   * - setup TNS at ``ss_100C_1v60``
     - -1.844 ns
     - 0
   * - hold WNS at ``ff_n40C_1v95``
     - +0.048 ns
     - +0.044 ns

These figures are from the flow's own timing at placement (estimated parasitics, the func constraints with 5% derates and 10% on the typical-only SRAM views). They are estimates until the routed database is extracted by the sign-off run.
