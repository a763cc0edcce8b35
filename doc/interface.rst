==========================
Recife-EOC Interface
==========================

.. contents::
   :depth: 2
   :local:

Recife-EOC has three functional interfaces at its top level: the matrix ports of the
sixteen regions on the top edge, and the trigger inputs, output links and APB
register port on the bottom edge. The partition ``eoc_quadrant`` connects to the top
through the quadrant ports. The word formats, the crossing time and the pipeline
offsets are given in the Recife-EOC Specification, Data formats, Crossing time and
alignment, and Pipeline and slot timing.

Top-level ports
===============

Port delays are maximum input or output delays against the mean clock arrival at the
registers, and all minimum delays are 0. In ``func`` mode ``scan_en`` and
``scan_mode`` are held at 0. The scan data ports get a fifth of the period of their
chain's clock: 1.25 ns for the clk chains in ``func``, and 10 ns for the clk chains in
``shift`` and for the pclk chain in both modes.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 10 10 45

   * - port
     - dir
     - width
     - clock
     - delay (ns)
     - description
   * - ``clk``
     - in
     - 1
     -
     -
     - 160 MHz, 20 MHz in ``shift`` mode
   * - ``pclk``
     - in
     - 1
     -
     -
     - 20 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - reset of the clk domain, active low, asserted asynchronously, at least 8
       ``clk`` cycles
   * - ``presetn``
     - in
     - 1
     - async
     -
     - reset of the pclk domain, active low, asserted asynchronously, at least 4
       ``pclk`` cycles
   * - ``mx_valid``
     - in
     - 16
     - ``clk``
     - 2.5
     - bit g: region g offers a hit
   * - ``mx_data``
     - in
     - 512
     - ``clk``
     - 2.5
     - region g uses [32g+31:32g], matrix hit format
   * - ``mx_ready``
     - out
     - 16
     - ``clk``
     - 2.5
     - bit g: region g takes a hit in this cycle if one is offered
   * - ``ttc_trigger``
     - in
     - 1
     - ``clk``
     - 3.1
     - trigger request for the crossing of the cycle
   * - ``ttc_count_reset``
     - in
     - 1
     - ``clk``
     - 3.1
     - the first after ``rst_n`` aligns the phase, later ones reset the crossing ID
   * - ``link_data``
     - out
     - 64
     - ``clk``
     - 2.8
     - link n uses [16n+15:16n]
   * - ``link_valid``
     - out
     - 4
     - ``clk``
     - 2.8
     - bit n: link n carries a link word of frame data
   * - ``link_phase``
     - out
     - 1
     - ``clk``
     - 2.8
     - high in the first cycle of each two-cycle link word
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - 25
     - byte address, [1:0] must be 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - 25
     - APB controls
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - 25
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 25
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - 25
     - end of transfer, error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     -
     - scan shift enable, scan mode, held at 0 in ``func`` and at 1 in ``shift``
   * - ``scan_in``
     - in
     - 19
     - chain's clock
     - 1.25, 10
     - chains 4q to 4q+3 in quadrant q, 16 and 17 in the top on ``clk``, 18 in the
       top on ``pclk``
   * - ``scan_out``
     - out
     - 19
     - chain's clock
     - 1.25, 10
     - chain outputs, tied low in the RTL until the chains are stitched

Matrix ports
------------

A hit is transferred on region g in each cycle in which ``mx_valid[g]`` and
``mx_ready[g]`` are both high. ``mx_ready`` is a register output and does not depend
on ``mx_valid``. A matrix that offers a hit keeps ``mx_valid[g]`` and the data stable
until the hit is taken. ``mx_ready[g]`` is high in cycle t when the region is running
and no hit was taken on g in cycle t-1. A region therefore takes at most one hit every
two cycles. A region is running when its quadrant is out of reset, the design is aligned
and neither BIST nor the link test is in force. When BIST or the link test comes into
force, ``mx_ready`` is low from the fourth cycle after, and a hit taken before then is
lost with the quadrant's buffer.

Local region r of quadrant q is global region 4q+r for Q0 and Q1 and 4q+3-r for the
mirrored Q2 and Q3. The hit is stamped with the crossing of the cycle in which it is
taken.

Trigger inputs
--------------

``ttc_trigger`` and ``ttc_count_reset`` are sampled in each ``clk`` cycle. A trigger
is a single high sample, and the first high sample in a crossing is the crossing's
trigger request. ``ttc_count_reset`` is a single high sample. The first one seen
after the release of ``rst_n`` defines cycle 0. A count reset in the first four
cycles after the release can be missed. The rules are given in the Recife-EOC
Specification, Crossing time and alignment.

Links
-----

Each frame word is sent as two 16-bit link words, the upper half first. A link word
is held for two cycles, starting in a cycle with ``link_phase`` high. Frame words start
every four cycles, counted from the first cycle after the clk domain leaves reset
(slot 0 of a free-running count of four): the upper half is held in slots 0 and 1 and
the lower half in slots 2 and 3. ``link_valid[n]`` is high in both
cycles of every link word that carries frame data. A receiver ignores
``link_data[16n+15:16n]`` while ``link_valid[n]`` is low, and its value is then not
specified.

The words of a frame go round-robin over the enabled links, starting with the lowest
enabled link at each frame. Word i of a frame goes to the i-th enabled link in
ascending order, counted mod the number of enabled links. Links are not aligned with
each other, and a receiver joins the frame words in the same order. The links used
by a frame are those enabled when its header enters the link path.

While ``LINK_TEST[0]`` is 1 on the clk side, every enabled link sends the PRBS-7
test pattern instead of frames, one link word every two cycles in the same
``link_phase`` timing, with ``link_valid[n]`` high in both cycles of every word. All
enabled links send the same word. Bit 15 of each link word is the first bit of the
sequence, so a serializer that sends bit 15 first gives the standard bit stream. The
seed, the generator and the timing of the start and end are given in the Recife-EOC
Specification, Link test.

``link_phase`` is high while the clk domain is in reset and in the first cycle after
it leaves reset, and then toggles in each cycle. ``link_valid`` is low in reset.

APB port
--------

The APB port follows the APB protocol with ``apb_pready`` and ``apb_pslverr``. Each
access is a full 32-bit word. A write, or a read of a register below 0x40, ends in its
first access cycle (no wait state). A status read (0x40 to 0x50) waits for the clk
side and ends within 65 access cycles (64 wait states). ``apb_prdata`` is valid only in
the last cycle of a read that ends without error.

An access ends with ``apb_pslverr`` and changes nothing when its address is unmapped,
when ``apb_paddr[1:0]`` is not 0, when it writes a read-only register, or when the
written value is illegal. Such an access takes no wait state. Besides these cases, a
status read ends with ``apb_pslverr`` only on timeout and while the clk domain is in
reset. While the pclk domain is in reset ``apb_pready`` is low.

Quadrant ports
==============

All ports of ``eoc_quadrant`` are synchronous to ``clk`` and registered at the
partition's pins. The port budgets are given in the Recife-EOC Specification,
Partition port budgets, and the cycle offsets in Pipeline and slot timing.

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 10 57

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - at the middle of the bottom edge
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset, active low, from the top's reset pipeline
   * - ``mx_valid``
     - in
     - 4
     - ``clk``
     - bit r: local region r offers a hit
   * - ``mx_data``
     - in
     - 128
     - ``clk``
     - local region r uses [32r+31:32r]
   * - ``mx_ready``
     - out
     - 4
     - ``clk``
     - register output, for the port cycle in which it is at the pin
   * - ``bx_count``
     - in
     - 12
     - ``clk``
     - crossing count, C(y+2) at the pins in cycle y
   * - ``bx_start``
     - in
     - 1
     - ``clk``
     - high when phase(y+2) = 0, never high before alignment
   * - ``trig_valid``
     - in
     - 1
     - ``clk``
     - one cycle for each accepted trigger sent to this quadrant
   * - ``trig_tag``
     - in
     - 8
     - ``clk``
     - trigger number mod 256, valid with ``trig_valid``
   * - ``cfg_latency``
     - in
     - 7
     - ``clk``
     - latency L of the trigger, valid with ``trig_valid``
   * - ``cfg_window``
     - in
     - 3
     - ``clk``
     - window W of the trigger, valid with ``trig_valid``
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - a stream word is transferred
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - start word or stream hit
   * - ``out_start``
     - out
     - 1
     - ``clk``
     - marks a start word
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - stop signal from the top's receive FIFO, registered in the top
   * - ``bist_active``
     - in
     - 1
     - ``clk``
     - BIST owns the SRAMs, the quadrant is held in reset meanwhile
   * - ``bist_clear``
     - in
     - 1
     - ``clk``
     - sets the sticky pass flags to 1 at the start of a run
   * - ``bist_write``
     - in
     - 1
     - ``clk``
     - write operation
   * - ``bist_read``
     - in
     - 1
     - ``clk``
     - read-and-compare operation
   * - ``bist_addr``
     - in
     - 8
     - ``clk``
     - SRAM address
   * - ``bist_pattern``
     - in
     - 2
     - ``clk``
     - 0 all zeros, 1 all ones, 2 32'h5555_5555, 3 32'hAAAA_AAAA
   * - ``bist_pass``
     - out
     - 4
     - ``clk``
     - bit r: sticky pass flag of local SRAM r
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - shift
     - scan controls
   * - ``scan_in``
     - in
     - 4
     - shift
     - the quadrant's four chains
   * - ``scan_out``
     - out
     - 4
     - shift
     - tied low in the RTL until the chains are stitched

A trigger sampled at the top's ports in port cycle t is on ``trig_valid`` in cycle
t+2, beside ``bx_count`` = C(t)+1. The crossing of a trigger is therefore the
``bx_count`` at the pins in the cycle of ``trig_valid``, minus 1, and its window starts
at that ``bx_count`` - 1 - ``cfg_latency``, mod 4096. ``cfg_latency`` and ``cfg_window``
change only at a crossing boundary and never within 8 cycles after a trigger. A hit at
the ``mx_*`` pins in cycle t is stamped with C(t). BIST operations at the pins in cycle
y act at the region stage in cycle y+2.

From the second cycle after ``rst_n`` falls at its pins, the quadrant drives
``out_valid`` and ``mx_ready`` low, and both can be high before then. While ``rst_n`` is
low the quadrant clears its pointers, index tables, contexts and queues. The sticky
pass flags are not cleared while ``bist_active`` is high. After a release the top sends
the quadrant only triggers whose window starts late enough for the presence rule of
the Recife-EOC Specification, Matching, and the quadrant's answer to a trigger with an
earlier window is not specified.

Quadrant stream
---------------

A stream word is transferred in each cycle in which ``out_valid`` is high at the
quadrant pin, and the top must take it. ``out_ready`` is not a per-cycle handshake
but a stop signal. The top's receive FIFO of 16 words drives it low from a register
while fewer than 6 entries would be free once the words at its pins and in its input
register are stored, and the quadrant registers it again at its input. While that input
register holds ``out_ready`` low, the quadrant sends no word after the one already in
its output register, so at most two words arrive after the FIFO's register falls.
For each trigger sent to it, the quadrant sends a start
word (``out_start`` high) followed by exactly the announced number of hits, in
trigger order.

Registers
=========

The registers are 32-bit words at byte addresses on the APB port. Bits outside the
listed fields read as 0 and are ignored on write, except where the legal values below
are given for the whole written word. Reads have no side effects.

.. list-table::
   :header-rows: 1
   :widths: 8 13 10 12 57

   * - addr
     - name
     - access
     - reset
     - fields, legal values and side effects
   * - 0x00
     - ``ID``
     - RO
     - 0x4543_01NN
     - [31:0] identification, NN = ``N_CONTEXTS`` (0x4543_0106 at six contexts)
   * - 0x04
     - ``LATENCY``
     - RW
     - 40
     - [6:0] latency L in crossings, legal when the whole written word is 8 to
       128 - 8 - 8 ``N_CONTEXTS`` (72 at six contexts), so 0x128 is refused
   * - 0x08
     - ``WINDOW``
     - RW
     - 4
     - [2:0] window W in crossings, legal when the whole written word is 1 to 4, so
       0x8000_0004 is refused
   * - 0x0C
     - ``QUAD_ISOLATE``
     - RW
     - 0xF
     - [3:0] bit q = 1: quadrant q isolated (clamp closed, held in reset)
   * - 0x10
     - ``QUAD_RESET``
     - RW
     - 0x0
     - [3:0] bit q = 1: quadrant q held in reset and isolated
   * - 0x14
     - ``LINK_ENABLE``
     - RW
     - 0xF
     - [3:0] bit n = 1: link n enabled, 0 in [3:0] is refused (0x10 is refused and 0x13
       is taken as 3)
   * - 0x18
     - ``BIST_CTRL``
     - RW
     - 0
     - [0] run: BIST is in force while this bit is 1 on the clk side, and a run
       starts each time it becomes 1 there
   * - 0x1C
     - ``LINK_TEST``
     - RW
     - 0
     - [0] test: the links send the test pattern while this bit is 1 on the clk side
   * - 0x40
     - ``STATUS``
     - RO, clk
     - 0
     - [0] aligned, [1] BIST done, [2] BIST in force, [3] BIST all passed
   * - 0x44
     - ``BIST_PASS``
     - RO, clk
     - 0
     - [15:0] bit 4q+r: quadrant q SRAM r passed, [19:16] bit 16+n: link FIFO n
       passed
   * - 0x48
     - ``TRIGGERS``
     - RO, clk
     - 0
     - [11:0] next trigger number, [31:16] lost triggers in total, saturating at
       65535
   * - 0x4C
     - ``FRAMES``
     - RO, clk
     - 0
     - [15:0] frame trailers accepted by the link path, wrapping
   * - 0x50
     - ``APPLIED``
     - RO, clk
     - 0x00F0_F428
     - settings in force on the clk side: [6:0] L, [10:8] W, [15:12] isolate,
       [19:16] quadrant reset, [23:20] link enable, [24] BIST run, [25] link test

All other addresses are unmapped. The RW registers read back the value held in the
pclk domain. The registers marked clk are read from the clk domain through the
status handshake, and their reset values are those after a reset of the clk domain.
A ``TRIGGERS`` read gives both fields from the same cycle.

Settings transfer
-----------------

The RW registers form one settings word, which the clk side takes through a
request/acknowledge handshake that repeats continuously. A written value is in force
on the clk side within 16 ``pclk`` cycles after the write, provided both resets are
released and ``clk`` runs. After a reset of the clk domain the clk side uses the
reset values, with all quadrants isolated, until the first transfer completes.
``APPLIED`` shows the settings word as the clk side last took it. L and W are taken
for triggers at the next crossing boundary that is at least 8 cycles after an accepted
trigger, the link enable is used from the next frame, and the other settings act when
they arrive.

Isolation and quadrant reset
----------------------------

``QUAD_ISOLATE[q]`` and ``QUAD_RESET[q]`` have the same effect on the design. Either
one closes the quadrant's clamp, holds it in reset, and moves it to the truncated
mask of the queued triggers that were sent to it. ``QUAD_ISOLATE`` is the setting that
the board's rail control relies on, and ``QUAD_RESET`` restarts a quadrant without
changing it. When both bits of a quadrant are cleared, its reset is released, it
raises ``mx_ready`` within 32 ``clk`` cycles, and it is counted present from the
first trigger for which it is present-eligible (see the Recife-EOC Specification,
Matching).

BIST
----

Before a run, software stops the triggers, waits for the frames that are in progress,
and clears ``QUAD_ISOLATE`` for every quadrant whose rail is on, because an isolated
quadrant's pass flags read 0 through its clamp. Writing ``BIST_CTRL.run`` = 1 starts a
run when the value arrives on the clk side. The pass flags are captured and ``STATUS``
shows done about 6,200 ``clk`` cycles later, and always within 16,384 cycles (see the
Recife-EOC Specification, Memory BIST). The all-passed bit
of ``STATUS`` is set when the run is done and all 20 flags of ``BIST_PASS`` are set.
BIST stays in force until software writes ``BIST_CTRL.run`` = 0. A run needs no
alignment, and alignment during a run does not change its result.

Done, all passed and ``BIST_PASS`` are cleared when a run starts and keep their values
from the end of a run until the next run starts, also after ``BIST_CTRL.run`` is
cleared. Clearing the bit before done stops the run without a result, and
``link_valid`` stays low until the first frame of a later trigger. A reset of the
clk domain clears them, and if the bit is still 1 a new run starts once the settings
arrive again.

Concurrent requests
===================

This section gives the outcome wherever two requests can meet on one address or
resource.

SRAM write and read slots
-------------------------

Writes to a region's SRAM happen only in write slots and reads only in read slots, so
they never meet. A hit that finds the buffer full when its write slot comes, because
the write pointer would reach the expiry pointer, is dropped and its group's drop
flag is set. Each trigger whose window includes that group then carries the buffer
overflow flag.

Two contexts reading one region
-------------------------------

Each region queues the scans of its contexts in trigger order, one place for each
context, and the read slots go to the scan at the head of the queue. The others wait,
and the scans of the contexts in one region therefore end in trigger order.

BIST against traffic
--------------------

While BIST is in force, every quadrant is held in reset and the matrix holds its hits.
``mx_ready`` is low from the fourth cycle after BIST comes into force on the clk side,
and a hit taken before then is lost with the quadrant's buffer. Each trigger is lost
and counted. When BIST comes into force, the trigger queue, the frame builder, the
receive FIFOs and the link path are emptied at once and stay empty until BIST leaves
force. Triggers that were queued get
no frame and are not counted as lost, and a frame that was being sent stops in the
middle, with ``link_valid`` low from then on. Software therefore starts BIST with
triggers stopped and the frames sent. The clamps stay as the isolation settings have
them. After BIST, each quadrant is counted present again from the first trigger for
which it is present-eligible (see the Recife-EOC Specification, Matching).

Link test against traffic
-------------------------

The link test stops the traffic exactly as BIST does (see BIST against traffic): the
quadrants are held in reset, the trigger queue, the frame builder, the receive FIFOs and
the link path are emptied at once, and every trigger while the test is in force is lost
and counted. ``mx_ready`` is low from the fourth cycle after the test comes into force,
and a hit taken before then is lost. From the cycle after the test comes into force
``link_valid`` is low until the next frame word boundary (slot 0), where the pattern
starts, so a frame being sent stops in the middle and the rest of it is discarded.
When the test leaves force, the last pattern word ends at the next frame word boundary,
and frames start again from the first trigger after it, with each quadrant counted
present from the first trigger for which it is present-eligible (see the Recife-EOC
Specification, Matching). No link word carries both frame and pattern bits.

* ``LINK_ENABLE`` changed during the test: a newly enabled link starts sending, and a
  disabled link stops, at the next frame word boundary. A link that joins sends the
  word that the other links send.
* BIST during the test: both run. The march tests the link FIFOs while the pattern goes
  out, and the traffic stays stopped until both have left force.
* Isolation or quadrant reset during the test: the clamps follow the settings as during
  BIST, and the pattern is not affected.
* A reset of the clk domain alone ends the test, sets the generator to its seed and
  brings the links to reset, with ``link_valid`` low. The test comes into force again,
  from the seed, when the settings arrive after the reset, if ``LINK_TEST[0]`` is still
  1.
* A reset of the pclk domain alone clears ``LINK_TEST``. The clk side keeps the test in
  force until the settings transfer after the reset carries the 0, within 16 ``pclk``
  cycles once both domains run.
* The generator keeps its state between tests, so a second test continues the sequence.

Trigger and counter reset in one crossing
-----------------------------------------

A trigger in the same crossing as a later ``ttc_count_reset`` reports the crossing ID
before the reset. The first count reset after ``rst_n`` aligns the phase, and a
trigger sampled in the same cycle is ignored and not counted as lost. Further high
samples of ``ttc_trigger`` in a crossing whose trigger was already requested are
ignored and not counted.

Trigger with the queue full or no context free
----------------------------------------------

A trigger that finds the trigger queue full is lost. It is counted in the
lost-trigger field of the next trailer written and in ``TRIGGERS``, and it gets no
frame and no number. A quadrant's order queue holds as many triggers as the trigger
queue, so it never has to ignore one.
A trigger that finds no context free in a quadrant still gets a
start word from that quadrant, with hit count 0 and the context overflow flag, and
its frame carries that section.

Settings changed around a trigger
---------------------------------

A trigger uses the L and W that the crossing counter holds when the trigger is
accepted. The counter takes a new value from the settings in force at a crossing
boundary at least 8 cycles after the last accepted trigger, and triggers closer
together than that delay the change. A trigger accepted in the cycle in which a new L
is taken is sent to the quadrants chosen with the previous L. A trigger
accepted while a quadrant's isolation is arriving uses the enable in force in the
cycle of acceptance, and a later isolation is applied through the truncated mask.

APB write while the previous value is crossing
----------------------------------------------

Every write completes without a wait state. The newest value wins, because the
transfer repeats continuously and each repetition carries the current register
values. The clk side converges to the registers within 16 ``pclk`` cycles after the
last write. Intermediate values may or may not be in force for a time.

Status read while the clk domain is in reset or stopped
-------------------------------------------------------

A status read while the clk domain is in reset ends with ``apb_pslverr`` in its second
access cycle. The pclk side sees the clk domain's reset through a two-stage
synchronizer, from two ``pclk`` edges after the clk domain enters reset until two
``pclk`` edges after its first ``clk`` edge out of reset. A status read
while ``clk`` is stopped ends with ``apb_pslverr`` at the timeout, in its 65th access
cycle (after 64 wait states). A late answer from the clk side is discarded, and the
read has no side effect in either case. Writes complete normally in both cases.

Access at a reset
-----------------

While the pclk domain is in reset, ``apb_pready`` is low. The pclk domain leaves
reset on the second ``pclk`` edge after the release of ``presetn``, and an access that
begins earlier waits and then completes. In the first cycles after the release of
``rst_n`` the design is not aligned, so ``mx_ready`` is low and triggers are ignored
until the first ``ttc_count_reset`` has been seen.

Isolation in the middle of a frame
----------------------------------

A quadrant stops one cycle after its isolation or reset setting takes effect on the
clk side, when the reset control has registered it. In that cycle the trigger queue
and the frame builder see the stop, and in the next cycle its clamp closes and its
receive FIFO starts to discard. The FIFO discards all
words while the quadrant is stopped and for 16 cycles after. The frame being built
treats the quadrant as follows.

* If the frame header has not been sent, the quadrant is left out of the present
  mask and set in the truncated mask.
* If the header has been sent but not the quadrant's section header, the section
  header is sent with the trigger's tag, hit count 0 and its truncated bit set, and
  the quadrant is set in the truncated mask.
* If the section header has been sent, the rest of the announced hits are sent as the
  filler word 32'hFFFF_FFFF, and the quadrant is set in the truncated mask.
* If the quadrant's section is complete, the frame is not changed.

Queued triggers that were sent to the quadrant have it moved to their truncated mask,
so it is absent from their frames. A receiver discards each section whose bit is
set in the trailer's truncated mask. Hits that the quadrant held in its buffer are
lost.

The builder also guards against a stream out of step. A start word whose tag is not
the trigger's gives the same empty truncated section as an isolation before the
section, and the quadrant is set in the truncated mask. A hit word that arrives while
the builder waits for a start word is dropped.

Hit offered to an isolated or reset quadrant
--------------------------------------------

While a quadrant is isolated or in reset, ``mx_ready`` of its regions is low, the hit
is not taken and the matrix holds it. It is taken once the quadrant runs again,
within 32 cycles of the release, and it is stamped with the crossing in which it is
taken. A hit taken in the cycles in which the isolation is arriving at the quadrant is
lost with the quadrant's buffer.

Hits and triggers before alignment
----------------------------------

Before the first ``ttc_count_reset`` after ``rst_n``, ``mx_ready`` is low and no hit is
taken, and ``ttc_trigger`` is ignored and not counted as lost.

Link enable changed during a frame
----------------------------------

A frame is sent on the links enabled when its header enters the link path. A new
``LINK_ENABLE`` value takes effect at the next frame. A write with 0 in [3:0] is
refused with ``apb_pslverr``.
