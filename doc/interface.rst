Interface
=========

The block has three valid/ready inputs (block vectors on the west edge, two
luma streams on the north edge), one valid/ready output on the east edge, and
a request/acknowledge register port on the south edge. The function behind
the ports is defined in :doc:`specification`.

Ports
-----

=================== ===== ===== ========= ==================================================
port                dir   width clock     meaning
=================== ===== ===== ========= ==================================================
``clk``             in    1     --        core clock, 120 MHz or 144 MHz by grade
``rst_n``           in    1     async     core reset, active low
``cfg_clk``         in    1     --        configuration clock, 50 MHz
``cfg_rst_n``       in    1     async     configuration reset, active low
``vec_valid``       in    1     clk       a block vector is offered
``vec_ready``       out   1     clk       the block takes it
``vec_mvx``         in    8     clk       horizontal vector, two's complement pixels
``vec_mvy``         in    5     clk       vertical vector, two's complement pixels
``vec_edge``        in    1     clk       edge-band flag
``ref_prev_valid``  in    1     clk       a previous-frame word is offered
``ref_prev_ready``  out   1     clk       the block takes it
``ref_prev_data``   in    32    clk       four previous-frame pixels, lowest column in bits 7:0
``ref_next_valid``  in    1     clk       a next-frame word is offered
``ref_next_ready``  out   1     clk       the block takes it
``ref_next_data``   in    32    clk       four next-frame pixels, lowest column in bits 7:0
``out_valid``       out   1     clk       an assigned record is offered
``out_ready``       in    1     clk       the interpolator takes it
``out_mvx``         out   8     clk       vector of the layer in ``out_layer``
``out_mvy``         out   5     clk       vector of the layer in ``out_layer``
``out_layer``       out   1     clk       0 foreground, 1 background: the layer
                                          that ``LAYER_MODE`` selects
``out_x``           out   11    clk       frame column of the pixel
``out_y``           out   11    clk       frame line of the pixel
``cfg_req``         in    1     cfg_clk   an access is requested
``cfg_write``       in    1     cfg_clk   1 write, 0 read
``cfg_addr``        in    4     cfg_clk   register address
``cfg_wdata``       in    16    cfg_clk   write data
``cfg_ack``         out   1     cfg_clk   the access completes in this cycle
``cfg_rdata``       out   16    cfg_clk   read data, valid while ``cfg_ack`` is high
``scan_en``         in    1     both      scan shift enable
``test_mode``       in    1     both      scan test mode, bypasses the reset synchronizers
``scan_in``         in    8     both      scan chain inputs, chains 0 to 6 on ``clk``, 7 on ``cfg_clk``
``scan_out``        out   8     both      scan chain outputs
=================== ===== ===== ========= ==================================================

In the functional mode ``scan_en`` and ``test_mode`` are held low.

While ``test_mode`` is high, ``rst_n`` and ``cfg_rst_n`` reach the reset pin
of every flip-flop of their domain directly, without the synchronizers. The
tester must therefore hold both resets high (inactive) while the chains
shift and capture, and may assert or release a reset only while both clocks
are stopped. No reset edge then lies near a clock edge, so recovery and
removal at the flip-flops do not arise in test mode and are not timed there.

Valid/ready transfers
---------------------

A transfer happens on a rising edge of ``clk`` at which valid and ready are
both high. A source holds its data stable and its valid high until the
transfer. A ready output may rise and fall at any time and never depends
combinationally on an input. The block holds ``out_valid`` and the east data
stable until the transfer.

Each input stream must be served on its own: the block may hold one ready low
until the other streams have advanced, and a source that waits for one stream
before it offers another can deadlock the block. The three input streams of
strip ``k + 1`` may start while records of strip ``k`` are still being
emitted.

The order of a record at the east port is exact (see the specification,
Processing order). When the block holds a ready low, and for how long, is free
within these rules, except that at full input rate with every active block
edge-band and ``out_ready`` high the east port carries one record in every
cycle, from the first record after a reset to the last record of the run,
except in the first block row of a strip that follows a strip of one block
row. Within a block the records follow each other without a gap whenever
``out_ready`` is high.

Register port
-------------

An access starts when the host raises ``cfg_req`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` stable. The block raises ``cfg_ack`` for one
cycle, one cycle after the access starts. The access completes in that cycle: a write
takes effect at its end, and a read returns ``cfg_rdata`` in it. The host must
hold the request until the acknowledge, and may then drop ``cfg_req`` or
present the next access in the following cycle. The block never acknowledges
in two consecutive cycles, so a request held high after an acknowledge starts
a new access.

================ ===== ======== ========= ===============================================
register         addr  access   reset     meaning
================ ===== ======== ========= ===============================================
``ID``           0x0   read     0x4C56    identifies the block
``HYSTERESIS``   0x1   read and 0x0010    bits 11:0, the hysteresis of the layer switch;
                       write              bits 13:12, ``LAYER_MODE``, the layer that
                                          the east records carry (release 1.3.1)
``PENALTY``      0x2   read and 0x0040    bits 11:0, the occlusion penalty
                       write
``STRIP_X``      0x3   read and 0x0000    bits 10:0, the frame column of the strip's
                       write              first active column; 0 starts a frame
``BLOCK_ROWS``   0x4   read and 0x0087    bits 7:0, block rows of the strip, ``R``;
                       write              reads back as written; the strip takes
                                          0 as 1 and above 135 as 135
``STATUS``       0x5   read     0x0000    bits 7:0, strips completed since the core
                                          left reset, modulo 256; bit 15, the core has
                                          taken a register copy (held through a core
                                          reset, as below)
================ ===== ======== ========= ===============================================

Unused bits read as 0, and writes to them are ignored. Bits 15:14 of
``HYSTERESIS`` are unused.

``LAYER_MODE`` selects, for every pixel of a strip, the layer whose vector
the east record carries and which ``out_layer`` gives: 0 the assigned layer
(release 1.3's output), 1 the layer in front, 2 the foreground and 3 the
background. It changes only the records: the assignment, the depth-order
state carried to later pixels, rows and strips, and the timing of the
records are those of mode 0, so a strip in mode 0 gives the records of
release 1.3 whatever modes came before it. The mode is taken with the
strip's register copy, like ``HYSTERESIS`` itself, and holds for the whole
strip. Software that writes ``HYSTERESIS`` as in release 1.3, with bits
13:12 zero, keeps release 1.3's output. Release 1.3 ignored bits 15:12, so
software that wrote ones there, such as 0xFFFF for the largest hysteresis,
now gets mode 3 and must write bits 13:12 as zero. To show one layer or the
occlusion order for a strip, software writes the mode with the hysteresis
after the strip before it has started and before the last luma words of
that strip have been accepted on both streams (section Where requests
meet); ``STATUS`` does not show when a
copy is taken. Addresses 0x6 to 0xF
read as 0, and writes to them or to ``ID`` and ``STATUS`` are acknowledged and
ignored.

A strip is completed when its last block row has passed the assigner and its
last record, if it has one, has been transferred at the east port.
``STATUS`` is copied from the core by a handshake and lags the core by at
most 12 ``clk`` cycles plus 11 ``cfg_clk`` cycles. During a core reset it holds its last value,
both fields. After the reset it keeps that value until the core has taken
its first register copy, and then shows a count of 0 with bit 15 set. The
core sends its status continuously once it has a copy. A configuration reset
sets ``STATUS`` to 0x0000 until the core's next update, which follows within
12 ``cfg_clk`` cycles after the reset ends, or, while the core is in reset
or has not yet taken a copy, once it has.

Where requests meet
-------------------

Register write and strip start
  A strip uses the registers as they were when its copy was taken. The copy
  for strip ``k + 1`` is taken after the last words of strip ``k`` have been
  accepted on both luma streams, and before the first input transfer of strip
  ``k + 1`` on any stream; for the first strip after a core reset, after the
  reset ends and before the first transfer. A write acknowledged before that
  window applies to the strip, one acknowledged after it does not, and for one
  inside it the order is free. No stream of strip ``k + 1`` is accepted before
  its copy has been taken.

Register write and read of one address
  Accesses complete one at a time, in order. A read after a write to the same
  address returns the written value.

Register write during a configuration reset
  The block does not acknowledge while ``cfg_rst_n`` is low or the
  configuration synchronizer still holds the reset. A request held across the
  reset is acknowledged after it, and acts on the reset values.

Configuration reset during a register copy
  The strip takes either the values held when the copy started or the reset
  values, never a mix. No port shows which; where a configuration reset may
  have met a copy, the system resets the core before it sends the next strip.
  After the reset the first copy waits about three ``cfg_clk`` cycles longer
  than usual.

Register access during a core reset
  Reads and writes proceed. Writes are taken by the first strip after the core
  reset.

Core reset during a status update
  ``STATUS`` keeps the value that the core sent before the reset, or takes
  the new one, never a mix.

Core reset during traffic
  Every record not yet transferred at the east port is dropped, and all input
  data accepted so far is discarded. The sources restart each stream at the
  first transfer of a new strip. A transfer in the first cycle after the
  reset ends is allowed on every stream, and is taken once the ready is high.

Line slots
  A luma word and a window read never meet on one SRAM word: a word is written
  only once every window that needs the line it replaces has been loaded. Reads
  have priority for the SRAM port, and writes wait in a four-word buffer.

Vector pair memory and depth-order map
  Each entry is written once per pass of its block, before any read of the
  same pass.
