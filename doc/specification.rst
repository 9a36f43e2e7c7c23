Gibli-GSU specification
=======================

Gibli-GSU rebuilds the point cloud of one V-PCC frame from its decoded depth
and occupancy maps and smooths the geometry near patch boundaries on an
8-voxel grid. A frame is processed in two passes over the same input. The
accumulate pass adds every reconstructed point into its grid cell. The
smoothing pass reconstructs every point again, compares each boundary point
with the trilinear mean of the centroids of the eight cells around it, and
moves the point there when it lies at least the move threshold away. Points
leave in input order.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: the
top ``gsu`` and the hardened slice ``gsu_slice``, which is placed four times.

Frame and pass control
----------------------

A frame is ``W`` pixels wide and ``H`` pixels high, with ``W`` a multiple of 8
from 8 to 2048 and ``H`` a multiple of 4 from 4 to 2048. The occupancy map has
one entry for each 4x4 block. Software drives a frame through four commands
written to the ``CTRL`` register.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Effect
   * - CLEAR
     - 1
     - Every slice clears its cell table (256 cycles), its drop counter and
       its sticky status bits.
   * - ACCUMULATE
     - 2
     - Waits until ``NPATCH`` patch records have been loaded in the current
       loading window, then takes one frame of occupancy and pixels and adds
       every point into its cell.
   * - SMOOTH
     - 3
     - Takes one frame of occupancy and pixels again and returns every point
       on the ``pt_`` port, boundary points smoothed.

The block is in one of four states.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - ``patch_ready``
     - ``occ_ready``, ``pix_ready``
   * - LOAD
     - after reset, after CLEAR, after a smoothing pass
     - when the table can take a beat
     - 0
   * - ACCUMULATE
     - on ACCUMULATE
     - until ``NPATCH`` records are loaded, then 0
     - once the records are loaded
   * - HOLD
     - at the end of an accumulate pass
     - 0
     - 0
   * - SMOOTH
     - on SMOOTH
     - 0
     - 1 when the buffers have room

A loading window starts when LOAD is entered from reset or from the end of a
smoothing pass, and its record count starts at 0. CLEAR keeps the count. A
command that arrives while a pass is running is rejected and sets the sticky
``STATUS.REJECTED`` bit. CLEAR, ACCUMULATE and SMOOTH are accepted in LOAD and
HOLD. The front end queues an end marker after the last point of every pass.
An accumulate pass ends when the distributor takes its marker, so every ACC of
the pass has been sent to its slice before a later CLEAR can send its CLR. A
smoothing pass ends when its marker reaches the ``pt_`` port, after its last
point has left. The end of each pass sets the sticky ``STATUS.DONE`` bit,
within 64 cycles of ``clk`` after the pass's last beat at a port or after the
end of a CLR that the pass's points wait for, whichever is later. It also
copies the number of points of the pass into ``POINTS``, so an empty frame is
reported by ``DONE`` with ``POINTS`` equal to 0.

Patch records, occupancy and pixels
-----------------------------------

Patch records
~~~~~~~~~~~~~

A patch record is 128 bits sent as two beats on ``patch_data``, low beat
first. Both beats carry the patch index. Beats pair in the order taken,
across passes and CLEAR, and only a core reset restarts the pairing. A pair
whose indices differ is discarded and sets ``STATUS.PATCH_ERROR``. Records may
be sent in any order, and a later record of the same index replaces the
earlier one.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 7:0
     - patch index
   * - 0
     - 18:8
     - ``u0``, left pixel column of the patch in the frame
   * - 0
     - 29:19
     - ``v0``, top pixel row of the patch in the frame
   * - 0
     - 39:30
     - ``u1``, tangent shift in voxels
   * - 0
     - 49:40
     - ``v1``, bitangent shift in voxels
   * - 0
     - 59:50
     - ``d1``, depth shift in voxels
   * - 0
     - 61:60
     - normal axis (0 x, 1 y, 2 z; 3 is treated as 2)
   * - 0
     - 62
     - swap: the patch's columns run along the bitangent axis
   * - 0
     - 63
     - far projection: depth is subtracted from ``d1``
   * - 1
     - 7:0
     - patch index
   * - 1
     - 18:8
     - ``size_u``, width of the patch in pixels
   * - 1
     - 29:19
     - ``size_v``, height of the patch in pixels
   * - 1
     - 63:30
     - reserved, stored and not used

Occupancy
~~~~~~~~~

Each ``occ_data`` beat carries two horizontally adjacent blocks of one block
row, left block in bits 15:0. For each block, bit 8 is the occupied bit and
bits 7:0 the patch index. Bits 15:9 of each half are reserved. Blocks arrive in
raster order, so a block row takes ``W/8`` beats.

Pixels
~~~~~~

Each ``pix_data`` beat carries two horizontally adjacent pixels of one row,
left pixel in bits 31:0. The depth is bits 9:0 of each half. Bits 31:10 are
reserved. Pixels arrive in raster order, so a row takes ``W/2`` beats, and
both pixels of a beat lie in one block.

Occupancy upsampling
~~~~~~~~~~~~~~~~~~~~

A pixel is occupied when its block is occupied, except at a block corner: the
corner pixel of an occupied block is empty when both blocks that share the
corner's two sides with it are empty. The top-left corner pixel, for example,
is empty when the blocks to the left and above are both empty. Blocks outside
the frame count as empty. An occupied pixel is a boundary pixel when any of
the eight pixels around it is empty, lies outside the frame, or belongs to
another patch. The pixel's patch is its block's patch index.

Point reconstruction
~~~~~~~~~~~~~~~~~~~~

Every occupied pixel at column ``u`` and row ``v`` with depth ``d`` gives one
point of patch ``p``. With ``s = u - u0`` and ``t = v - v0`` (or exchanged when
the swap bit is set), the tangent coordinate is ``u1 + s``, the bitangent
coordinate ``v1 + t`` and the normal coordinate ``d1 + d`` (``d1 - d`` for far
projection). Each coordinate is taken modulo 1024.

.. list-table::
   :header-rows: 1

   * - Normal axis
     - x
     - y
     - z
   * - 0
     - normal
     - bitangent
     - tangent
   * - 1
     - bitangent
     - normal
     - tangent
   * - 2
     - tangent
     - bitangent
     - normal

An occupied pixel outside its patch's rectangle (``s`` not below ``size_u`` or
``t`` not below ``size_v``, taken before the exchange, as unsigned 11-bit
differences) gives no point and increments the ``OUTSIDE`` counter.

Both pixels of a beat share a block, so one patch-table read serves the beat.
Up to two points enter a point queue of sixteen entries, which the query
distributor drains at one point per cycle. A beat is taken whenever the queue has room for two
points.

Grid and cell table
-------------------

A point at ``(x, y, z)`` lies in cell ``(cx, cy, cz) = (x >> 3, y >> 3, z >> 3)``
with offsets ``(x & 7, y & 7, z & 7)``. Slice ``{cy[0], cx[0]}`` owns the cell.

.. list-table::
   :header-rows: 1

   * - Slice
     - ``cy[0]``, ``cx[0]``
     - Instance
     - Floorplan position
   * - 0
     - 0, 0
     - ``u_slice_nw``
     - north-west, R0
   * - 1
     - 0, 1
     - ``u_slice_ne``
     - north-east, MY
   * - 2
     - 1, 0
     - ``u_slice_sw``
     - south-west, MX
   * - 3
     - 1, 1
     - ``u_slice_se``
     - south-east, R180

Inside a slice, with ``X = cx[6:1]``, ``Y = cy[6:1]`` and ``Z = cz[6:1]``, the
cell is held in bank ``cz[0]`` at the entry below. Neighbouring cells of one
slice along x differ in ``X[0]`` and along y in ``Y[0]``, so they lie in
different macros.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Value
   * - macro
     - 2
     - ``{Y[0], X[0]}``
   * - address
     - 8
     - ``{Z[1:0], Y[3:1], X[3:1]}``
   * - tag
     - 8
     - ``{Z[5:2], Y[5:4], X[5:4]}``

The entry address is ``{bank, macro, address}`` (11 bits). Each bank is four
``fakeram_256x64`` macros, so a slice holds 2048 entries of 64 bits.

.. list-table::
   :header-rows: 1

   * - Entry field
     - Bits
     - Notes
   * - valid
     - 0
     -
   * - tag
     - 8:1
     -
   * - count
     - 18:9
     - at most 1023
   * - sum_x
     - 31:19
     - sum of x offsets, 1023 x 7 fits in 13 bits
   * - sum_y
     - 44:32
     -
   * - sum_z
     - 57:45
     -
   * - reserved
     - 63:58
     - written as 0

An accumulated point updates the entry ``e`` that it reads as follows.

.. list-table::
   :header-rows: 1

   * - Entry
     - Result
     - Drop counter
   * - invalid
     - valid, the point's tag, count 1, sums equal to the offsets
     -
   * - valid, same tag, count below 1023
     - count + 1, each sum plus its offset
     -
   * - valid, same tag, count 1023
     - unchanged, ``FULL`` flag set
     - + 1
   * - valid, other tag
     - unchanged, ``CONFLICT`` flag set
     - + 1

The drop counter is 32 bits and saturates. SRAM content is undefined at power
up and after a core reset, so CLEAR must precede the first accumulate pass.

Slice interface
---------------

Commands
~~~~~~~~

The slice takes a command in every cycle in which ``cmd_valid`` is high.
``cmd_ready`` is a registered permission: it is high when at least three of the
four command FIFO entries are free after the cycle's push and pop. The
distributor registers ``cmd_ready`` and sends only while its registered copy
is high. A command therefore lands at most three cycles after the FIFO state
that allowed it, and three free entries cover every command in flight. A
command that arrives while the FIFO holds four entries at the start of the
cycle is lost, even if the head leaves in that cycle, and sets the sticky
``OVERFLOW`` flag. A correct distributor never causes this. The reserved
opcode takes a FIFO entry like any command and leaves the head with no
effect. ``cmd_ready`` is 0 from the first clock edge with ``rst_n`` low and
is 1 from the cycle that follows the first clock edge with ``rst_n`` high,
when the FIFO is empty.

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - Command
     - ``cmd_data`` fields used
   * - 0
     - ACC
     - point
   * - 1
     - QRY
     - point, ``qx``, ``qy``, ``qz``, ``wz``
   * - 2
     - CLR
     - none
   * - 3
     - reserved, taken with no effect
     - none

.. list-table::
   :header-rows: 1

   * - ``cmd_data`` bits
     - Field
   * - 9:0
     - point x
   * - 19:10
     - point y
   * - 29:20
     - point z
   * - 36:30
     - ``qx``, cell column of this slice's parity
   * - 43:37
     - ``qy``, cell row of this slice's parity
   * - 50:44
     - ``qz``, lower z cell ``i0``
   * - 53:51
     - ``wz``, weight of cell ``qz + 1`` in eighths

Commands execute in order. ACC derives its cell, entry address, tag and
offsets from the point. QRY reads cell ``(qx, qy, qz)`` and cell
``(qx, qy, qz + 1)``, taken modulo 128, one from each bank.

Responses and status
~~~~~~~~~~~~~~~~~~~~

Every QRY gives one response, in command order, with no back-pressure.
``rsp_data`` is undefined while ``rsp_valid`` is low.
``rsp_valid`` is high for one cycle exactly 13 cycles (14 with three dividers)
after the QRY leaves the head of the command FIFO. A command sent to an idle,
drained slice in cycle ``t`` leaves the head in ``t + 1``, so a QRY's response
is in cycle ``t + 14`` (``t + 15`` with three dividers).

.. list-table::
   :header-rows: 1

   * - ``rsp_data`` bits
     - Field
   * - 13:0
     - interpolated x, 10 integer and 4 fraction bits
   * - 27:14
     - interpolated y
   * - 41:28
     - interpolated z
   * - 42
     - cell ``qz`` contributed a centroid
   * - 43
     - cell ``qz + 1`` contributed a centroid and ``wz`` is not 0

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Meaning
   * - ``sts_drop``
     - 31:0
     - drop counter
   * - ``sts_flags``
     - 0
     - ``CONFLICT``, sticky: a point met a valid entry of another tag
   * - ``sts_flags``
     - 1
     - ``FULL``, sticky: a point met a full cell
   * - ``sts_flags``
     - 2
     - ``OVERFLOW``, sticky: a command arrived at a full FIFO
   * - ``sts_flags``
     - 3
     - ``CLEARING``: a CLR is running
   * - ``sts_flags``
     - 7:4
     - spare, read as 0

Query arithmetic
----------------

Each axis of a boundary point ``p`` uses ``q = min(max(p - 4, 0), 1016)``,
``i0 = q >> 3`` and ``w = q & 7``. Cell ``i0`` has weight ``8 - w`` and cell
``i0 + 1`` weight ``w``, both in eighths. At ``q = 1016`` the missing cell 128
has weight 0 and is sent as cell 0, which has the parity of 128. The slice of
parity ``(px, py)`` is sent the x cell and the y cell of its parity, and its
banks read the two z cells.

A cell contributes its centroid when its entry is valid, has the tag of the
cell and a count above 0. For each axis the centroid is
``16 * 8 * c + floor(16 * sum / count)`` in units of 1/16 voxel, where ``c``
is the cell's coordinate on that axis. Otherwise the cell contributes
``16 * p``, the point's own position. The slice returns for each axis
``floor(((8 - wz) * C0 + wz * C1) / 8)``, where ``C0`` belongs to cell ``qz``
and ``C1`` to cell ``qz + 1``.

The top blends the four responses ``R(px, py)`` with the x and y weights of
each slice's cells, ``B = floor(sum(wx * wy * R) / 64)``, and computes
``D = (Bx - 16 x)^2 + (By - 16 y)^2 + (Bz - 16 z)^2`` in units of 1/256
voxel squared. A response bit counts only when its slice's x and y weights are
both above 0. The point is moved when at least one counting bit is set and
``D`` is at least ``THRESHOLD``. A moved point takes
``min((B + 8) >> 4, 1023)`` on each axis.

Accumulate pipeline
-------------------

A cell update is visible to the slice's next point in the next cycle. The
pipeline has three steps.

1. Cycle 0. The head of the command FIFO drives the address of one macro,
   unless its entry is forwarded. Its entry address is compared with the
   registered entry addresses of the point in cycle 1, of the update register
   and of the two write-buffer entries, and the outcome is registered.
2. Cycle 1. The entry is taken from the macro's registered output, from the
   update register (the point in cycle 1 had the same entry address), or from
   the forward register (loaded in cycle 0 from the update register or a
   write-buffer entry). Valid, tag and count decide between add, allocate and
   drop, the count and sums are added, and the result is stored in the update
   register.
3. Cycle 2 and later. An update register that the next point does not take is
   moved into a two-entry write buffer, and the buffer writes back to the
   macros.

The point in cycle 1 and the update register can hold the same entry address
at once, so a match with the point in cycle 1 takes priority over a match with
the update register. Otherwise the third of three points to one cell would
read the first one's result. The compares use entry addresses, because two
cells with different tags share an entry. The tag check of cycle 1 applies to a forwarded entry exactly as to
the macro's. Every entry address appears at most once in the update register
and the write buffer. A write-buffer entry that a point forwards is removed,
because the point's result supersedes it, and an update register taken by
the next point in cycle 0 is not moved into the buffer. The loop holds a 3:1
select, the adders and the add, allocate or drop select.

A write-buffer entry writes in any cycle in which no read uses its macro,
oldest first when both entries use one macro. The head point waits in the
FIFO only when the write buffer holds two entries and the point needs a read
of the macro of the oldest entry. The buffer therefore never overflows,
because in every other cycle the oldest entry can write.

The first QRY after an ACC waits until the update register and the write
buffer are empty. It leaves the head in the ACC's cycle 4 when no other write
waits, and waits at most four cycles at the head. QRY and CLR invalidate the
keys of the update register and of the write buffer, and CLR discards pending
writes, so nothing from an earlier pass or frame is forwarded or written over
a cleared table.

Query pipeline
--------------

A QRY issues from the head of the FIFO when no ACC is in the pipeline and no
write is pending. In its first cycle it reads the even z cell from bank 0 and
the odd z cell from bank 1. The valid, tag and count checks follow the
registered read. Each of the six sums is divided by its count in a pipelined
restoring divider that yields seven quotient bits, one a stage. With
``DIVIDERS`` = 6 every division has its own divider and a slice takes a QRY
every cycle. With ``DIVIDERS`` = 3 each divider serves the two cells of one
axis in consecutive cycles, and a slice takes a QRY every other cycle. Values
4 and 5 would still need two divider passes for each query, so only 3 and 6
are built. The z interpolation and the response register follow.

CLR
---

CLR takes effect when it reaches the head of the FIFO. It discards the
pipeline's pending writes and keys, including the result of an ACC one cycle
ahead of it and any drop that ACC would have counted, then writes zeros to
address 0 to 255 of all eight macros in parallel over 256 cycles, during which
the FIFO still takes commands. The drop counter and the sticky flags are
zeroed in CLR's first cycle, although an overflow in that same cycle still
sets ``OVERFLOW``. ``CLEARING`` is high for 256 cycles, from the cycle after
the CLR leaves the head, and the command behind the CLR can leave the head in
the last of them.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - input ports
     - registered skid buffers on ``pix_``, ``occ_`` and ``patch_``
   * - occupancy upsampler
     - four ``fakeram7_256x32`` line buffers, each one block row of up to 512
       blocks (one occupancy beat a word). Three hold the rows above, at and
       below the pixel row's block row while the fourth is written, so
       occupancy runs up to one block row ahead.
   * - patch table
     - two ``fakeram_256x64``, low and high beat of each record
   * - reconstructor
     - one table read per pixel beat, up to two points into an 8-entry
       point queue
   * - query distributor
     - accumulate: each point to the slice of its cell's parity. Smoothing:
       one QRY to all four slices for each boundary point, on credits
   * - gather and blend
     - in-order FIFO of points, one response FIFO for each slice, blend and
       move threshold
   * - output port
     - registered skid buffer on ``pt_``, which holds the newest point until
       the next point or the end of the pass decides its ``last`` bit
   * - APB registers
     - ``pclk`` domain
   * - crossings
     - reset synchronizers, a request and acknowledge handshake carrying
       command and held configuration into the core, and one carrying
       snapshots of counters and status back

The distributor keeps one credit counter for each slice, equal to the depth
of that slice's response FIFO. A QRY is sent only when every slice has a
credit and permits commands, so responses never meet a full FIFO. In the
smoothing pass every point, queried or not, takes a place in the gather's
in-order FIFO, and the distributor waits while that FIFO is full, because
points that need no query take no credit. A CLR goes to each slice when that
slice permits commands, and the points of the next pass wait until every
slice has taken it. A CLEAR that finds a CLR still waiting merges with it.

Throughput
----------

Both passes sustain one point per cycle with six dividers on a fully occupied
frame whose consecutive points of a slice fall in one entry or in different
macros, as smooth surfaces give, and with the CLR of an earlier CLEAR ended
before the pass starts. Points of one slice in different entries of one macro
are taken at about one every two cycles, because each reads and writes its
macro. The workload run of the testbench uses such a frame, offers input every
cycle and holds ``pt_ready`` high. The rates are measured at the ports, where
the testbench can see them, and every cycle of the pass counts, so a starved
distributor shows. In the accumulate pass every pixel beat gives two points,
and ``accumulate_rate`` is twice the number of pixel beats taken after the
first, divided by the cycles from the first beat taken to the last. In the
smoothing pass ``smoothing_rate`` is the number of points returned after the
first, divided by the cycles from the first point returned to the last. The
run prints ``FIGURE accumulate_rate``, ``FIGURE smoothing_rate`` and
``FIGURE dividers``, the last read from the capability register. The goals are
an accumulate rate of at least 0.97 and a smoothing rate of at least 0.97 x
``DIVIDERS`` / 6.

Partial occupancy
~~~~~~~~~~~~~~~~~

The pixel port takes at most one beat (two pixels) a cycle and the distributor
issues at most one point a cycle. A pass over ``B`` pixel beats that gives
``P`` points therefore takes at least ``max(P, B)`` cycles, and its rate is at
most ``P / max(P, B)``. For a share ``f`` of occupied pixels this bound is
``min(1, 2f)``, so the port limits the rate only below half occupancy.

A beat reserves two entries of the point queue when it is taken, three cycles
before its points are written, and an occupied beat keeps them until its
points leave the queue. At one beat a cycle, six entries are therefore held by
the three beats in flight, and only the rest store points ahead of the
distributor. A run of empty beats that outlasts the stored points starves the
distributor, and the first point after the run reaches it five cycles after
its beat is taken. With eight entries, two stored points were too few: the
occupancy runs below gave an issue rate of 0.9106 at 75% and 0.8169 at 60%
occupancy, where the bound is 1.0, with every lost cycle charged to empty
beats. The queue therefore has sixteen entries, ten of which store points
ahead of the distributor.

The occupancy runs of the testbench (``+test=occupancy +occupancy=N``) measure
this. Each takes the workload frame, empties randomly chosen blocks until
``N`` percent of the blocks stay occupied, and runs both passes with input
offered every cycle and ``pt_ready`` held high. An emptied block keeps a random
patch index. Because corner pixels of an occupied block next to empty blocks
are empty, fewer pixels than blocks are occupied. Besides the figures of the
workload run, each run prints the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``occupancy_blocks``, ``occupancy_pixels``
     - percentage of occupied blocks and of occupied pixels
   * - ``accumulate_point_rate``
     - points of the accumulate pass divided by the cycles from the first
       pixel beat taken to the last, both included
   * - ``rate_bound``
     - ``P / max(P, B)``
   * - ``rate_unbuffered``
     - ``P`` divided by two cycles for every beat of two points and one for
       every other beat, the rate of a queue that stores nothing ahead
   * - ``accumulate_issue_rate``, ``smoothing_issue_rate``
     - points issued by the distributor divided by the cycles from the first
       pixel beat taken at the port to the end marker taken by the
       distributor
   * - ``accumulate_busy_rate``, ``smoothing_busy_rate``
     - points issued divided by the cycles in which a point waited at the
       distributor

``accumulate_rate`` counts two points a beat, so it overstates the rate of a
partly occupied frame, and ``accumulate_point_rate`` is used there instead. The
last four figures and the cycle counts below come from the rate probe, a
testbench module bound into the top testbench that observes the front end and
the distributor. ``scripts/rate.sh`` builds the testbench with the probe,
runs the four occupancies and checks that the probe's causes add up to the
cycles of each pass and that the distributor issued every point of the
reference model.

.. list-table:: Rates of the occupancy runs, ``DIVIDERS`` = 6, sixteen queue entries
   :header-rows: 1

   * - Run
     - Blocks, pixels occupied (%)
     - ``rate_bound``
     - ``rate_unbuffered``
     - ``accumulate_point_rate``
     - ``smoothing_rate``
     - Issue rate, both passes
     - Issue rate with eight entries
   * - ``occupancy=100``
     - 100, 99.99
     - 1.0000
     - 1.0000
     - 0.9983
     - 1.0000
     - 0.9977
     - 0.9977
   * - ``occupancy=75``
     - 75, 73.69
     - 1.0000
     - 0.8550
     - 0.9947
     - 0.9972
     - 0.9941
     - 0.9106
   * - ``occupancy=60``
     - 60.01, 57.41
     - 1.0000
     - 0.7417
     - 0.9596
     - 0.9631
     - 0.9593
     - 0.8169
   * - ``occupancy=50``
     - 50, 46.72
     - 0.9344
     - 0.6514
     - 0.8743
     - 0.8781
     - 0.8740
     - 0.7266

The probe charges every cycle of a pass in which the distributor issues no
point to a cause. A cycle without a point at the distributor is charged to the
front end's state five cycles earlier, when a beat would have had to be taken
to supply it. Both passes of a run gave the same counts.

.. list-table:: Cycles of each pass by cause, sixteen queue entries
   :header-rows: 1

   * - Run
     - Cycles
     - Points issued
     - Empty beats
     - Pass start
     - End marker
   * - ``occupancy=100``
     - 32,839
     - 32,764
     - 0
     - 74
     - 1
   * - ``occupancy=75``
     - 24,289
     - 24,146
     - 68
     - 74
     - 1
   * - ``occupancy=60``
     - 19,611
     - 18,812
     - 724
     - 74
     - 1
   * - ``occupancy=50``
     - 17,518
     - 15,310
     - 2,133
     - 74
     - 1

The 74 cycles at the start of a pass are 68 in which the upsampler waits for
its first occupancy word, while the line buffers take the first two block rows
(64 beats at ``W`` = 256), one in the pixel skid buffer and five of pipeline
fill. No cycle of any run was lost to a distributor stall (CLR, slice
``cmd_ready``, gather FIFO, credits or query spacing), to a full point queue or
to a port not offered, so the busy rates are 1.0000. With eight entries the
same runs lost 2,297, 4,142 and 5,687 cycles to empty beats at 75, 60 and 50%
occupancy; that loss lay in the point queue and not at the input port, because
the bound is 1.0000 at 75% and 60%. At 50% the port bound of 0.9344 and the
remaining empty-beat runs together set the rate of 0.8740.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - clk
     - ``clk``
     - 1.0 ns (func, capture), 10 ns (shift)
     - core, slices
   * - pclk
     - ``pclk``
     - 10 ns
     - APB registers

The clocks are asynchronous. Every flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous one. ``rst_n`` and ``presetn``
each pass through the D inputs of two flops of their own domain, so both
edges of each reset are synchronous, and in test mode the synchronizers are
bypassed from the ports. The core reset reaches each slice through one more
register as the slice's ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 cycles of ``clk``, and at power-up until ``presetn`` has been low at
       4 rising edges of ``pclk``
     - Every core and slice register returns to its reset value, the state
       becomes LOAD with a record count of 0, and the ports ``pix_ready``,
       ``occ_ready``, ``patch_ready`` and ``pt_valid`` are 0 from the third
       cycle after ``rst_n`` falls until the second cycle after it rises.
       ``patch_ready`` can be 1 from the fourth cycle after ``rst_n`` rises
       (the second in test mode). The cell tables and line buffers keep
       undefined content, so CLEAR is needed. ``FRAME``, ``THRESHOLD`` and
       ``NPATCH`` keep their values. The core's registers take their reset
       values at the third ``clk`` edge after ``rst_n`` falls (the first in
       test mode), and the slices' registers one edge later. A command waiting
       in the request handshake, which the core has not taken by that edge, is
       executed once the core leaves reset. A command taken before it is ended
       by the reset and does not run again.
   * - ``presetn``
     - 4 cycles of ``pclk``
     - APB registers return to their reset values and ``apb_pready`` is 0
       while the reset is active. The core keeps running. A request in flight
       either completes as written or is dropped, because its command and
       configuration sit in a request register that the reset does not
       change.

In test mode the synchronizers are bypassed, so the port windows above start
and end two cycles earlier.

A reset of at least the minimum length clears every pipeline of its domain,
because the two synchronizer stages and the slice's reset register take three
cycles and every register is cleared in one. Two handshake registers are the
exception. The core's request acknowledge is held through a core reset until
the ``pclk`` side has dropped its request, because clearing it at once would
take the same command twice. The core's snapshot request settles at 0 only
after the ``pclk`` side has answered, because clearing it at once would let a
snapshot be copied while it changes. Both settle within one round trip, at
most 4 cycles of ``pclk`` plus 4 of ``clk``.

At power-up ``rst_n`` must not rise before ``presetn`` has been low at 4
rising edges of ``pclk``. Otherwise the core can leave reset while the
request level still holds its power-up value and take a random command. The
APB reset synchronizer clears the request level at the third of those edges
at the latest, and the level's own synchronizer passes the cleared value to
the core within three ``clk`` edges. A ``rst_n`` that rises just after the
fourth edge acts in the core's registers from the third ``clk`` edge after
it. With 10 ``clk`` edges to a ``pclk`` cycle the rule leaves a margin of 9
``clk`` edges, whereas a rise after the third edge would be one edge short
when the first flop of the request synchronizer resolves late.
``apb_pready`` falls 2 to 3 ``pclk`` edges after ``presetn`` falls, because it
follows the synchronized reset.

SRAM clock gating
-----------------

Every SRAM is clocked through a clock gate of its own, an
``ICGx8DC_ASAP7_75t_SL`` in the SRAM wrapper, whose ``GCLK`` drives the macro's
``clk`` pin and nothing else. An ``ICGx1`` would give the 25 fF pin about
357 ps of slew at SS against the limit of 320 ps. The x8 SLVT gate drives it
in 27 ps, against 67 ps for ``ICGx5_ASAP7_75t_R``, which delayed the macros
about 40 ps beyond their window. The macro keeps its exact chip enable on
``ce_in``. The gate's ``ENA`` is a wider enable taken from registers through a
few gates, because the gate's latch checks ``ENA`` against the gate's own clock
pin, which is earlier than the macro's by the gate's delay, and needs 60 to
117 ps of setup at SS, while ``ce`` passes the FIFO head compares and the
write buffer's select. A cycle in which the gate is open and ``ce_in`` is low
is an idle cycle of the macro, as every cycle without an access is. Reads and
writes keep their cycles, so the block is cycle for cycle the same at every
port as without the gates.

.. list-table::
   :header-rows: 1

   * - Macros
     - The gate is open in a cycle in which
     - Registers read
   * - slice bank ``b``, macro ``m``
     - a CLR runs or waits at the FIFO head; an ACC waits at the head with
       ``{z[3], y[4], x[4]} = {b, m}``; a QRY waits at the head with
       ``{qy[1], qx[1]} = m``; or a write-buffer entry holds entry address
       ``{b, m, *}``
     - FIFO count and head slot, CLR state, write-buffer valid bits, slot
       pointers and slot keys
   * - line buffer ``b``
     - the reader's request register selects buffer ``b``, or an occupancy
       beat waits while the writer's row is ``b`` modulo 4 and the frame is
       not yet fully written
     - request enables, occupancy beat valid, writer row and done flag
   * - patch table, both halves
     - a pixel beat waits with an occupied centre block in the window, or the
       second beat of a record waits
     - pixel beat valid, window valid, centre block, patch beat valid, beat
       flag

Each term holds in every cycle in which its access can happen. A slice reads
only for the command at the FIFO head and writes only from the write buffer
or during a CLR, which starts at the head. A line buffer is written only from
the occupancy beat and read only by the request register. The patch table is
read only for a taken pixel beat with an occupied centre block and written
only on a record's second beat. The terms are wider than the accesses where
the head waits (a stall, a drain before a QRY, a CLR ahead of it), where a
write is held by a read of its macro, and where a beat is not taken.

Every SRAM wrapper holds the assertion ``gate_covers_access``, which fails in
any cycle after the first reset in which ``ce`` is high while the gate is
closed. It is active in every testbench run at both levels.

In shift (``scan_en`` 1) every gate is open, because ``SE`` is ``scan_en``,
and each macro is clocked at every shift edge with ``ce_in``, ``we_in``,
address and data taken from the shifting registers. A macro may therefore be
read and written during shift, and SRAM content is undefined after a scan
load, as after power-up. A CLEAR and a new set of patch records are needed
before the next frame. In capture (``test_mode`` 1, ``scan_en`` 0) each gate
follows its enable as in func mode. The SRAMs hold no test state.

Floorplan
---------

Slice
~~~~~

The slice is 174.96 x 86.85 um, with a core margin of 0.54 um. The eight
``fakeram_256x64`` macros (16.72 x 42.0 um) stand in one row along the outer
long edge, which is the north edge in the R0 view. They form four pairs,
placed west to east by macro index. A pair holds the bank 0 macro in MY on the
west and the bank 1 macro in R0 on the east, with a 10 um channel between them
into which the pins of both face. Pairs start on the site grid and stand a
whole number of sites apart, back to back. Macros are placed on the M4 pitch in
y, so that their pins land on M4 tracks, and rows keep 1 um clear of the
macros.

Utilization is the area of the macros and of every standard cell (taps,
endcaps, clock tree and repair buffers included, fill left out) over the core
area. The outline was fixed at RTL freeze from the signed-off slice of run
slice-route-5.

.. list-table:: Slice outline
   :header-rows: 1

   * - Item
     - Value
   * - eight macros
     - 8 x 16.72 x 42.0 = 5,617.9 um2
   * - standard cells after routing, run slice-route-5
     - 2,200.3 um2
   * - 2,172 taps and endcaps of 0.108 x 0.27 um
     - 63.3 um2
   * - core at 53% utilization
     - 7,881.5 / 0.53 = 14,871 um2
   * - die at 2:1 with the margins
     - about 174.3 x 87.2 um, so the outline goal is 15,200 um2
   * - macro row
     - 3 x 805 sites (43.47 um) + 43.44 um = 173.85 um
   * - core
     - 3,220 sites (173.88 um) x 317 rows (85.59 um) = 14,882 um2
   * - die
     - 174.96 x 86.85 um = 15,195 um2, width over height 2.0145

Four pairs with 10 um channels need 173.85 um of row, because each pair is
43.44 um wide and the next one starts on the following site. That sets the
width at 174.96 um. The height is the largest that keeps the die within
15,200 um2, and it gives 317 rows. The 10 um channels were kept, rather than
channels of 9.8 um at exactly 2:1, because the macro pins escape through them
on M3 and M5 and global routing showed no overflow there at 10 um (runs
slice-route-5 and slice-route-6), and because the aspect ratio stays within 1%
of 2:1. The design area at RTL freeze then fills 52.96% of the core, and the
slice of run slice-route-6 52.97% after routing (51.35% at placement). With the
width set by the macro row and the height by whole rows, an outline can miss
53% by one row's share, 0.17 points, so the floorplan check accepts 53% within
0.2 points and the aspect ratio within 1% of 2:1. It holds the routed
database to that tolerance, and the placed one, which lacks the clock tree and
the repair buffers, only to its upper end.

The logic band lies south of the macro row, about 44 um deep over the whole
width. Its southern 35 um along the spine edge form the reserved band, where
slice signals may not use M6, because those tracks are kept for the top's
spine buses. At least a third of the slice's 1,357 M6 tracks (0.064 um pitch)
must stay free in the band (453 tracks). The M6 supply straps cross
the band as well (see Power grid and drop split), and each strap closes 6
tracks. A 35 um band keeps 463 of its 547 tracks free, a 34 um band only 448.

All signal pins of the slice lie on the south edge in a 96 um span centred at
x = 124 um, which is the inner end in all four orientations of the array. The
groups of the table in Slice port budgets run west to east in its order, each
with a share of the span in proportion to its pin count. ``clk`` is on an M5
track in the middle of the span.

Top
~~~

The top places the slices as a 2x2 array in the orientations given in Grid
and cell table (NW R0, NE MY, SW MX, SE R180). Each copy then has its pin edge
and its reserved band on the spine and its pins toward the vertical centre
line. The core is as wide as two slices and a 12 um channel and as high as
two slices and a 50 um spine, 363.00 x 224.78 um with the margins. After
placement each copy is moved toward the centre line by less than one M5 pitch
(0.048 um) to put its pins on the top's M5 tracks. The channel between two
slices is therefore at most 12 um.

The six top macros stand in the west end of the spine, centred in its height,
as three facing pairs (MY, a 10 um channel, R0) 6 um apart. The row starts
12 um from the core's west edge and is 108.88 um long. From west to east it
holds line buffers 0 and 1, line buffers 2 and 3 (``fakeram7_256x32``,
8.36 x 42.0 um) and the low and high halves of the patch table.

The input ports lie on the west edge within the spine, ``occ_``, ``pix_`` and
``patch_`` from north to south, and the ``pt_`` port on the east edge within
the spine. APB, reset and test ports lie on the south edge in the channel
between the southern slices. ``clk`` enters there on the centre line and
``pclk`` 1 um west of it, both on M5 tracks.

Slice port budgets
------------------

Each slice port is timed against the mean clock arrival at the slice's
registers, with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each
output. Its input or output delay is 0 to 500 ps in func and capture, and 0 to
4,000 ps in shift.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
   * - command
     - ``cmd_valid``, ``cmd_op``, ``cmd_data`` in, ``cmd_ready`` out
   * - control
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` in,
       ``scan_out`` out
   * - response
     - ``rsp_valid``, ``rsp_data`` out
   * - status
     - ``sts_drop``, ``sts_flags`` out

The command, response and status interfaces and the slice reset run from a
register on one side of the boundary to a register on the other. The top's
clock tree reaches each slice ``clk`` pin earlier than the mean arrival at the
top's registers by the insertion delay of the slice's timing view for the
corner (the mean of its minimum and maximum clock tree path). The slices'
registers are then clocked with the top's, and a boundary path has
1,000 - 30 = 970 ps between two registers after the setup uncertainty. Both
parts of such a path are a register, a wire and little logic, so the period is
split evenly at the slice pin. The slice's part, with its register's setup
time, must fit in 1,000 - 500 - 30 = 470 ps. The top's part gets 500 ps for
its register's output and the wire to the slice pin, which lies on the spine
edge within 106 um of the centre line. Both levels apply 5% OCV derates to
cells and wires (10% to the SRAM models). The minimum delay of 0 ps takes no
credit for the driving register, and the slice meets hold at its inputs with
its internal paths alone. The insertion delay rests on the slice's view and the
fakeram models, so it is an estimate until the flat timing of both levels has
run.

Power grid and drop split
-------------------------

The static drop budget is 3% of the supply, 1.0% inside each slice and 2.0% in
the top's grid, because a cell in a slice sees the drop of the top's grid at
the slice's supply pins plus the drop in the slice.

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
     - Width, spacing, pitch (um)
   * - M1, M2
     - rails on the rows
     - rails on the rows
     - 0.018, none, 0.54
   * - M5
     - straps
     - straps
     - 0.12, 0.072, 5.4
   * - M5 over SRAMs
     - straps to the macros' M4 rails
     - the same
     - 0.12, 0.072, 2.7
   * - M6
     - straps, across the reserved band too, supply pins
     - straps in the spine and the channel
     - 0.288, 0.096, 5.4
   * - M7
     - none
     - straps across the whole block, supply pins
     - 0.544, 2.144, 5.376

Pitches are given for each net, and the ``VSS`` strap lies at the spacing
shown from the ``VDD`` strap. The slice's M6 straps continue through the
reserved band because the logic under it cannot be fed through M5 alone within
the slice's 1.0% (the design review, Findings, row 5). The top blocks M6 over
the slices while its grid is built, so that no top strap closes a reserved
band, and its M7 straps reach the slices' M6 pins through V6. The slice's drop
is analysed with sources at the vias where the top's M7 straps cross its M6
pins (512 for ``VDD`` and 528 for ``VSS``). The top's drop is analysed with
sources where its M7 straps cross the chip's M8 straps, at the pitch given in
the integration notes (Power).

At the top the analysis draws each slice's current from the middle of every
supply pin shape of its abstract. Written as one shape a strap, the slice's
43 mW entered each M6 strap at the slice's centre line, and the M7 straps
nearest it carried most of the current (6.6% of drop in an estimate with the
slices alone). The abstract therefore gives each M6 supply strap as pieces of
one M5 pitch (5.4 um), so that the current enters along the strap as it does
from the slice's own M5 straps. M7, the highest layer that the top may use,
allows straps of 0.544 um at most, so the top's grid gains by pitch. One strap
of each net every 5.376 um leaves about 80% of M7 to signals, which used 0.1%
of it in the first routed top.

Hold-buffer allowance
---------------------

The slice's register tree is built from SLVT buffers (BUFx4, BUFx8 and BUFx12,
BUFx12 at the root). The clock pins of the eight macro gates are left off the
build and then hung on the register tree six buffers above the register leaf
nearest to the macros (``SLICE_MACRO_TAP_LEVELS``). A buffer there drives a
trunk to a buffer at the foot of each pair's channel, which drives the wire
up the channel to the pair's two gates. Each gate drives its macro's 25 fF
clock pin over about 1 um.

The macros' clock arrival window at SS is 184 to 202 ps (run slice-gate-3,
final report), against 223 to 241 ps before the gates (run slice-route-1),
when a second buffer at the top of each channel drove the two macro pins.
The gate's light clock pin made that buffer unnecessary, and with it kept
the gated macros arrived at 224 to 258 ps at global routing and the
accumulate loop, which starts at the macros' clock pins, kept only 163.6 ps
(run slice-gate-2). Without it the loop keeps 194.1 ps at SS on the final
slice, against 205.5 ps in release 1.0.1. The macro inputs' setup paths,
which end at the earlier pins, keep 78.8 ps at worst (``addr_in`` of bank 0
macro 3, from the FIFO count), against a slice setup WNS of 61.6 ps on a
port path.

The ``fakeram_256x64`` model asks 50 ps of hold on each input at all corners,
because it has a single typical view. The figure is therefore an estimate. A
slice has 592 macro inputs (eight macros with 64 ``wd_in``, 8 ``addr_in``,
``we_in`` and ``ce_in``), and their short paths from registers take most of
the slice's hold buffers at the fast corner. Hold repair uses a margin of 6 ps
at the clock tree and of 15 ps at global routing. The larger margin covers
extraction, which read hold up to 11 ps worse than global routing, and leaves
4 to 6 ps for flat timing at the top. The allowance is about 2,000 hold buffers
(the design review, Findings, row 11), and run slice-route-2 used 1,458. The
slice's size target of 20,000 placed cells counts the hold buffers, and the
ceiling is 40,000.

Modes and test
--------------

Sign-off modes are ``func`` (``test_mode`` 0, ``scan_en`` 0), ``capture``
(``test_mode`` 1, ``scan_en`` 0, clocks at their functional periods) and
``shift`` (``test_mode`` 1, ``scan_en`` 1, every clock at 10 ns). Every flop is
scanned except the synchronizer stages. Chains do not mix clocks. Each slice
has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top brings the
sixteen slice chains to ``scan_in[15:0]`` and ``scan_out[15:0]`` (slice ``k``,
chain ``j`` on bit ``4k + j``), its own four ``clk`` chains to bits 19:16 and
its ``pclk`` chain to bit 20. Register clock gates are ``ICGx1_ASAP7_75t_R``
inserted in synthesis, and the SRAM gates are the wrappers'
``ICGx8DC_ASAP7_75t_SL`` (SRAM clock gating above). Every gate has its SE pin
on ``scan_en``.

ECO revision
------------

The ECO revision changes one outcome of the accumulate pass. A point whose
tag misses a valid entry that holds fewer than four points replaces that
entry, and the points that the entry held are counted as dropped. The base
revision stays as it is described above, and the revision's RTL, model and
testbench are the base's with the patches in ``eco/`` applied. Every section
above holds for the revision except where this section says otherwise.

Replacement
~~~~~~~~~~~

An accumulated point updates the entry ``e`` that it reads as follows in the
revision. A valid entry holds at least one point, because only an allocation
makes an entry valid.

.. list-table::
   :header-rows: 1

   * - Entry
     - Result
     - Drop counter
     - Flag set
   * - invalid
     - valid, the point's tag, count 1, sums equal to the offsets
     -
     -
   * - valid, same tag, count below 1023
     - count + 1, each sum plus its offset
     -
     -
   * - valid, same tag, count 1023
     - unchanged
     - + 1
     - ``FULL``
   * - valid, other tag, count 1 to 3
     - valid, the point's tag, count 1, sums equal to the offsets
     - + count of ``e``
     - ``REPLACE``
   * - valid, other tag, count 4 or more
     - unchanged
     - + 1
     - ``CONFLICT``

The replace decision is ``count[9:2] == 0`` on the entry that cycle 1
selects, and the replacing entry is built by the allocate path. The drop
counter still saturates at 2^32 - 1, so an evicted count that would carry it
past the top leaves it at 2^32 - 1.

A replacement does not set ``CONFLICT``. ``CONFLICT`` keeps its base meaning,
a point lost at an entry of four or more points, and ``REPLACE`` says that
the centroid of up to three points was given up for a newer cell. Both kinds
of loss add to the drop counter, so ``DROPk`` counts every point that the
table no longer holds.

.. list-table:: ``sts_flags`` in the ECO revision
   :header-rows: 1

   * - Bit
     - Flag
     - Meaning
   * - 0
     - ``CONFLICT``
     - sticky: a point met a valid entry of another tag holding 4 or more points
   * - 1
     - ``FULL``
     - sticky: a point met a full cell
   * - 2
     - ``OVERFLOW``
     - sticky: a command arrived at a full FIFO
   * - 3
     - ``CLEARING``
     - a CLR is running
   * - 4
     - ``REPLACE``
     - sticky: a point replaced an entry of another tag
   * - 7:5
     - spare
     - read as 0

``REPLACE`` is set by every replacement and cleared only by CLR, in its first
cycle with the other sticky flags, and by the slice reset. The top's
``FLAGS`` register already carries bits 7 to 4 of every slice, so slice
``k``'s ``REPLACE`` is read as ``FLAGS`` bit ``8k + 4`` with no change of the
top's RTL.

Timing of the drop counter
~~~~~~~~~~~~~~~~~~~~~~~~~~

The evicted count (1 to 3) leaves the accumulate loop through a two-bit
register of the status group, which takes it at the clock edge that ends the
point's cycle 1. The drop counter adds it at the next edge, the same edge at
which it adds a ``CONFLICT`` or ``FULL`` drop of a point, and ``REPLACE``
rises at that edge too. ``CONFLICT`` and ``FULL`` rise at the edge that adds
their drop. Only one point is in cycle 1 at a time, so at most 3 is added at
one edge.

The evicted-count register and ``REPLACE`` load in every cycle, the first
with 0 when there is no replacement, so synthesis places no clock gate ahead
of them. A register behind one of the accumulate pipeline's gates would keep
its count while a QRY waits for the drain, and the counter would add the
count again in every cycle until the next ACC.

Forwarded entries
~~~~~~~~~~~~~~~~~

A forwarded entry is replaced exactly as one read from a macro. The tag and
count checks of cycle 1 apply to the entry taken from the point in cycle 1,
from the update register or from a write-buffer entry, and the evicted count
is that entry's count, which includes every earlier point of the old tag. A
write-buffer entry that the point forwards leaves without writing, as in the
base, so the evicted entry never reaches the macro. The replacing entry then
passes through the update register and the write buffer like any other
result. A run of alternating tags on one entry replaces it on every point but
the first, each time with an evicted count of 1.

CLR and reset
~~~~~~~~~~~~~

CLR discards a replacement by the ACC one cycle ahead of it, with its entry,
and its evicted count is not added, exactly as for a drop of that ACC. An
evicted count already in its register when CLR leaves the head is discarded
with the counter, which is zeroed in that cycle. A core reset clears the
evicted count and ``REPLACE``.

Queries after a replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A QRY still waits until the pipeline is drained, so it reads the replacing
entry. The replacing cell contributes the centroid of its own points, which
right after the replacement is the one point's offsets. The evicted cell no
longer matches the entry's tag, so it contributes the query point's own
position (``16 * p``) and its response bit is 0, as a cell that was never
accumulated. A later point of the evicted cell replaces the entry back
while the replacing cell holds fewer than four points.

Constraints
~~~~~~~~~~~

The base constraints of the top hold ``sts_flags[7:4]`` of every slice at 0,
because the base slice drives them low and its timing views have no arcs for
them. The revision's constraints hold only bits 7 to 5, so ``REPLACE`` is
timed from the slice's status register to the top's ``FLAGS`` snapshot. The
slice's own constraints are unchanged, because they already give every
``sts_flags`` output its budget.

Layout
~~~~~~

The revision's layouts are the base's final databases changed by script, so
the clock tree, the SRAMs, the pins, the outline and the power grid stay as
they are. At most 250 cell instances of a slice and 50 of the top may be
added, removed or resized in all.

At the slice (``make eco-slice``, ``flow/scripts/eco_slice.tcl``) the patched
RTL is synthesized with the base's settings. ``flow/scripts/eco_patch.py``
compares that netlist with the base's final one by simulation signatures at
every register input, clock-gate enable, macro input and output port, and
copies in the fan-in cones that differ, taking a nearby spare gate of the
right kind before it adds a cell. Gates that then drive nothing are removed.
Each new register takes a spare scan flop of the status or accumulate group,
which hangs on an ungated ``clk`` leaf, and is renamed to the register that
it holds. A new register that the revision gates holds its value through a
mux on its spare. The new flops are stitched into the chains so that the four
chains stay within one flop of each other, and the revision has its own
stitch list (``reports/scan_chains.txt`` of its build). New and resized cells
are legalized with every other cell locked, and only the nets that the change
touched are rerouted. The abstract leaves M4 to M6 open within 0.5 um of the
die's edges for the top's pin access, so the top's wires over the slice stand
as obstructions during that route, and the new wires keep clear of them.

At the top the netlist and the routed database are the base's, timed with
the revision's constraints and slice views. The base's routed-wire stage
(``flow/scripts/gsu_eco.tcl``) repairs only what then misses.

Verification
~~~~~~~~~~~~

The slice testbench's ``replace`` test runs the cases below, and the ECO
revision's bench runs it after ``collide`` in one run
(``+test=collide,replace``). Each case checks the drop counter, ``CONFLICT``
and ``REPLACE`` of the settled slice against values worked out for the case,
besides the model's checks of every response and status cycle. ``+case=NAME``
runs one case alone. ``make eco-cases-bad`` runs every case alone on the ECO
RTL, where each must pass, and on the base RTL and planted faults, where the
cases named below must fail.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Fails on
   * - ``counts``
     - an entry at counts 1, 2 and 3 read from the macro and replaced, alone
       and after a ``CONFLICT`` drop
     - base RTL, a replacement that also sets ``CONFLICT``
   * - ``four``
     - an entry at count 4 (read from the macro and forwarded) and at a
       random count from 5 to 1022 meets another tag
     - a replace decision of count below 8
   * - ``forward``
     - the other tag follows at distances 1 to 4, with points to other
       entries of the same macro, of another macro of the bank and of the
       other bank between, so the entry is taken from cycle 1, the update
       register and the write buffer
     - base RTL, a replacement of entries read from the macros alone
   * - ``alternate``
     - two tags alternate on one entry for 30 points, 1, 2 and 3 cycles
       apart
     - base RTL, a replacement of entries read from the macros alone
   * - ``drain``
     - a replacement at once followed by a QRY, 40 idle cycles after each,
       and two points to a new cell at the end
     - base RTL, an evicted count held behind an enable
   * - ``clear``
     - ``REPLACE`` before and after CLR, replacements 1 to 4 cycles ahead of
       a CLR, and one behind a running CLR
     - base RTL, a ``REPLACE`` that CLR does not clear
   * - ``reset``
     - a core reset during a run of replacements, then CLR and a new
       replacement
     - base RTL, a ``REPLACE`` without reset
   * - ``query``
     - queries of both cells after replacements at counts 1 to 3, then the
       evicted cell replaces the entry back
     - base RTL, a replacement that keeps the old sums

In the full case list the test also fails unless replacements have taken
their entry from each source (the macro, cycle 1, the update register and the
write buffer), as the testbench's pipeline timing model places them. The
base RTL passes ``four``, because it drops every point of another tag.

The top testbench compares ``FLAGS`` and ``DROP0`` to ``DROP3`` with its
model after every accumulate pass. Its ``conflicts`` run fails on the base
RTL with the ECO model, because replacements set ``FLAGS`` bit ``8k + 4``.

Saturation with an evicted count needs over four billion drops, so it is
tested in a testbench of the status module alone (``make status-bench``),
with the counter's reset value set by the module's ``DROP_RESET`` parameter
to 2^32 - 16. The parameter is 0 in the design. ``make status-bench-bad``
must fail a counter that wraps on an evicted count of 2 or 3 and an evicted
count held behind an enable.
