Hold buffers from a kept input delay
====================================

In the scratch partition at ``TRACKERS`` = 10 after its first clock tree (the RTL draft before commit 3c13b19, with the
flow constraints as first drafted), every path from ``tb_gray``, ``set_req`` and ``set_data`` to its first register
carried 8 hold buffers. Those paths took 720 to 755 ps from the pin to the register, against the partition's 150 ps
share of the crossing bound.

The flow reads the constraints again after the clock tree, with ``clock_tree_built`` set, so that every port delay
counts from the mean clock arrival at the registers. These ports had only a ``test_clk`` delay, and it was set with
``-add_delay``. On the second reading the place-and-route tool kept the delay of the first reading (counted from
``test_clk``'s source, 0 ps) beside the new one (counted from the mean arrival, about 420 ps), and hold repair buffered
the difference of about 500 ps. A delay set without ``-add_delay`` is replaced on a second reading, and OpenROAD's own
timer replaces both kinds. We reproduced it on a small test layout before changing the constraints.

Each port's first delay in both flow constraint files is now set without ``-add_delay``, which is how they were first
committed (b4f61fa). After the re-read, ``tb_gray[0]`` holds only the delays with ``-reference_pin``.

.. list-table:: Pin to first register on ``tb_gray``, partition after its tree, SS
   :header-rows: 1

   * - Run
     - Hold buffers a path
     - Delay
   * - Scratch partition, draft constraints
     - 8
     - 720 to 755 ps
   * - Partition at commit cc0303e (``make check-gray``)
     - 2
     - 137.0 ps, within 150 ps
   * - Partition after commit c56728c (``make check-gray``)
     - 0
     - 48.9 ps
   * - Routed partition, extracted (``make check-gray``)
     - 0
     - 45.1 ps

The two buffers left at cc0303e came from the ``test_clk`` delay that the flow constraints still gave these ports for
``shift``, and went with it in c56728c (run record Settings crossing). With no ``test_clk`` delay at all, hold in
``shift`` was then not repaired (run record Shift hold at the partition's crossings).
