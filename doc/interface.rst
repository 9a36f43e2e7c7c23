Gibli-GSU interface
===================

Top ports
---------

Every interface of the top is valid/ready: a beat moves in a cycle in which
both are high. Once ``pt_valid`` is high it stays high, with ``pt_data``
unchanged, until the point is taken, and the sources of the input ports must
do the same. Data is sampled on the rising edge of ``clk`` except on the APB
port, which uses ``pclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low. At power-up it must not rise before
       ``presetn`` has been low at 4 rising edges of ``pclk``.
   * - ``pclk``
     - in
     - 1
     - south
     - APB clock
   * - ``presetn``
     - in
     - 1
     - south
     - APB reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - south
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21 each
     - south
     - scan chains
   * - ``pix_valid``, ``pix_ready``, ``pix_data``
     - in, out, in
     - 1, 1, 64
     - west
     - depth pixels, two a beat
   * - ``occ_valid``, ``occ_ready``, ``occ_data``
     - in, out, in
     - 1, 1, 32
     - west
     - occupancy, two blocks a beat
   * - ``patch_valid``, ``patch_ready``, ``patch_data``
     - in, out, in
     - 1, 1, 64
     - west
     - patch records, two beats each
   * - ``pt_valid``, ``pt_ready``, ``pt_data``
     - out, in, out
     - 1, 1, 64
     - east
     - points
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - APB control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - south
     - APB address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - south
     - APB read data and response

.. list-table:: ``pt_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - x
   * - 19:10
     - y
   * - 29:20
     - z
   * - 37:30
     - patch index
   * - 38
     - boundary
   * - 39
     - moved
   * - 40
     - last point of the pass
   * - 63:41
     - 0

Points are returned only in the smoothing pass, one for every occupied pixel
inside its patch, in pixel order.

APB registers
-------------

Every access takes two cycles (``apb_pready`` is high in the access phase).
``apb_pslverr`` is set for an unmapped address, a write to a read-only
register, and any write to ``CTRL`` while the previous command is still in
the request handshake, and such a write changes nothing. All 12 address bits
are decoded, so an unaligned address is unmapped. Reads of unmapped addresses
return 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``CTRL``
     - W
     - 0
     - 1:0 command (1 CLEAR, 2 ACCUMULATE, 3 SMOOTH, 0 none). Reads 0.
   * - 0x004
     - ``FRAME``
     - RW
     - 0x0004_0008
     - 11:0 width in pixels, 27:16 height in pixels
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0x0000_0100
     - 15:0 move threshold in 1/256 voxel squared
   * - 0x00C
     - ``NPATCH``
     - RW
     - 0
     - 8:0 patch records to load before an accumulate pass (0 to 256)
   * - 0x010
     - ``STATUS``
     - R
     - 0
     - 1:0 state (0 LOAD, 1 ACCUMULATE, 2 HOLD, 3 SMOOTH), 2 ``DONE``,
       3 ``REJECTED``, 4 ``PATCH_ERROR``, 5 request pending, 14:6 records
       loaded in the window, at most 256
   * - 0x014
     - ``POINTS``
     - R
     - 0
     - points of the last completed pass
   * - 0x018
     - ``OUTSIDE``
     - R
     - 0
     - pixels outside their patch in either pass since the last CLEAR,
       saturating
   * - 0x020 to 0x02C
     - ``DROP0`` to ``DROP3``
     - R
     - 0
     - drop counter of slice 0 to 3
   * - 0x030
     - ``FLAGS``
     - R
     - 0
     - ``sts_flags`` of slice ``k`` in bits ``8k + 7`` to ``8k``
   * - 0x03C
     - ``CAPABILITY``
     - R
     - ``DIVIDERS``
     - 3:0 dividers in each slice

Bits outside the listed fields are ignored on write and read as 0.

A write to ``CTRL`` with a command other than 0 copies the command,
``FRAME``, ``THRESHOLD`` and ``NPATCH`` into the request register and starts a
request. The core takes them together, so a pass always runs with the
configuration of the write that started it. The core takes the command at
the fourth rising edge of ``clk`` after the ``pclk`` edge that ends the write,
or at the fifth when the first flop of the request synchronizer resolves late,
and the request stays pending for at most 7 cycles of ``pclk`` plus 9 of
``clk`` after that edge. While ``rst_n`` is low the request waits: a core
reset that acts in the core's registers at or before the edge that would take
the command leaves it waiting, and the command runs once the core leaves
reset. Writes to
``FRAME``, ``THRESHOLD`` and ``NPATCH`` during a pass take effect at the next
command. ``DONE`` and ``REJECTED`` are cleared when the core accepts a
command, and ``PATCH_ERROR`` by CLEAR. Registers other than ``CTRL``,
``FRAME``, ``THRESHOLD`` and ``NPATCH`` are snapshots of core state, carried
across by a handshake that repeats continuously, so a read returns a value no
older than 12 cycles of ``pclk`` plus 6 cycles of ``clk``. While ``rst_n`` is low
the copies are not renewed, so reads return the values from before the reset,
or undefined values from power-up until the core first leaves reset. The
bound holds again for reads that start 12 cycles of ``pclk`` plus 9 of
``clk`` after ``rst_n`` rises.
