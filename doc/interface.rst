Interface specification
=======================

``xpic_tx`` takes one complex sample per polarization per ``clk_dsp`` cycle from the
modulator, removes the cross-polarization leakage that the outdoor unit will add,
predistorts each polarization for its power amplifier and drives the DAC interface. A
register port on ``clk_reg`` reaches the cross taps, the gain tables and the captures,
and starts the adaptation engine. This document gives everything that can be seen at
the ports and registers. You can build a testbench from it alone.

Conventions
-----------

A sample word is 24 bits: I in bits 23:12 and Q in bits 11:0, both two's complement.
Edges are rising ``clk_dsp`` edges unless stated otherwise.

The arithmetic uses two helper functions, applied to each real part separately.

``rnd(v, s)``
   Rounds ``v`` to nearest at ``s`` fraction bits: ``v`` when ``s`` is 0, otherwise
   ``floor((v + 2^(s-1)) / 2^s)``. Halves round towards plus infinity.

``sat(v, lo, hi)``
   Clamps ``v`` to the range ``lo`` to ``hi``.

A complex product ``a b`` is ``(aI bI - aQ bQ) + j (aI bQ + aQ bI)``, and
``a conj(b)`` is ``(aI bI + aQ bQ) + j (aQ bI - aI bQ)``. Every intermediate sum is
exact; no bit is lost before ``rnd`` or ``sat``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``clk_dsp``
     - in
     -
     - 80 MHz sample clock, from the DAC clock
   * - ``clk_reg``
     - in
     -
     - 25 MHz register clock, asynchronous to ``clk_dsp``
   * - ``rst_dsp_n``
     - in
     - async
     - reset of the ``clk_dsp`` domain, active low
   * - ``rst_reg_n``
     - in
     - async
     - reset of the ``clk_reg`` domain, active low
   * - ``mod_valid``, ``mod_h[23:0]``, ``mod_v[23:0]``
     - in
     - ``clk_dsp``
     - modulator samples, horizontal and vertical polarization
   * - ``dac_h[23:0]``, ``dac_v[23:0]``
     - out
     - ``clk_dsp``
     - DAC samples
   * - ``obs_valid``, ``obs_h[23:0]``, ``obs_v[23:0]``
     - in
     - ``clk_dsp``
     - observation receiver samples
   * - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - register acknowledge and read data
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - scan shift enable and scan mode, both 0 in operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - scan chains; ``scan_out[i]`` follows the last flop of chain i, also in operation

Every data port is registered at the block edge. Inputs are sampled on the rising edge
of their clock and outputs change just after it.

Resets
------

Each reset input is sampled by a two-flop synchronizer on its own clock, so a reset is
both asserted and released on clock edges. The clock must run while the reset is low,
and a reset pulse must last at least three cycles of its clock.

If ``rst_dsp_n`` falls before edge A1, the ``clk_dsp`` domain enters reset just after edge
A2, the second edge that sees it low. If ``rst_dsp_n`` rises before edge R1, the domain
leaves reset just after edge R2. The first modulator and observation samples taken after
the reset are those present at edge R3. The ``clk_reg`` domain follows the same rule on
``clk_reg`` edges.

While the ``clk_dsp`` domain is in reset:

- ``dac_h`` and ``dac_v`` are zero, and modulator and observation samples are ignored.
  After release the DAC outputs stay zero until the sample taken at R3 arrives, ten
  cycles later.
- Every register of the domain returns to its reset value: control and status, the cross
  taps and their accumulators, the capture state (no capture since reset) and the pass
  counters. A capture or pass in progress stops.
- The tables and captures keep their contents. A memory write that meets the reset
  edge is either done whole or not done, so every word holds its old or its new value.
- A register access that was in progress is performed again after release, because the
  request is made of levels that the requester still holds. Its wait counts from two
  ``clk_reg`` cycles after the ``clk_dsp`` domain leaves reset. No register has a read side
  effect, and status bits are cleared by writing one. A write whose acknowledge was
  already on its way when the reset began may land before the reset, after it, or both,
  so the register then holds either its reset value or the written value.
- No access is acknowledged with data produced in reset. An access that the domain
  finished just before its reset can still be acknowledged, with its own data, in the
  first ``clk_reg`` cycles of the reset, because the acknowledge is already on its way
  through the synchronizer.

While the ``clk_reg`` domain is in reset, ``reg_ack`` and ``reg_rdata`` are zero and no
request is taken. An access that the ``clk_dsp`` domain had already taken is completed
there without an acknowledge. The first request can be taken at edge R5 of ``clk_reg``
(two more edges pass the ``clk_dsp`` state into the front end), provided that the
``clk_dsp`` domain is out of reset. That first access is performed once the one that
``clk_dsp`` had already taken is complete, so its wait can include that access's wait
(for a capture read during a capture, up to 8 + 512 + ``FB_DELAY`` cycles).

Real-time datapath
------------------

The datapath runs every cycle and never stalls. Edge 0 is the edge that samples the
modulator port. A cycle with ``mod_valid`` low enters the zero sample, so the outputs decay
to zero. The sample present at edge 0 appears on ``dac_h`` and ``dac_v`` just after edge
9, so the testbench sees it ten cycles after it drove it. The latency is the same with
the predistorter bypassed and for every number of taps.

Precanceller
~~~~~~~~~~~~

``x_H[n]`` and ``x_V[n]`` are the modulator samples (zero where ``mod_valid`` was low).
Samples before the first one taken after reset are zero. With ``T`` cross taps
(parameter ``TAPS``, 1 to 3, read from the identification register), coefficients
``c_HV[k]`` and ``c_VH[k]`` of 8 bits each part (LSB 2^-9) give::

   s_H[n] = x_H[n] * 2^9 + sum over k = 0 .. T-1 of c_HV[k] x_V[n-k]
   u_H[n] = sat(rnd(s_H[n], 9), -2047, 2047)

and the mirror for V with ``c_VH`` and ``x_H``. After reset every coefficient is zero, so
``u = x`` clamped at plus and minus 2047.

Table index
~~~~~~~~~~~

``idx[n] = bits 22:15 of (uI^2 + uQ^2)``, a truncation. Because ``u`` is clamped at 2047,
the sum is below 2^23 and the index covers the whole table. The ECO revision rounds the
index instead, as the section on that revision describes.

Predistorter
~~~~~~~~~~~~

Each polarization has two gain tables of 256 words: table 0 for the current sample and
table 1 for the one-sample-delayed term. A table word is
``{guard_I[3:0], guard_Q[3:0], G_I[11:0], G_Q[11:0]}``; the datapath uses bits 23:0, a
12-bit gain per part with LSB 2^-10 (unity is 1024). Both tables of a polarization are
read with the same index::

   P0[n] = u[n] G0[idx[n]]
   P1[n] = u[n] G1[idx[n]]
   y[n]  = sat(rnd(P0[n] + P1[n-1], 10), -2047, 2047)

``P1`` of the sample before the first one after reset is zero. With ``dpd_enable`` at 0
(after reset), ``y[n] = u[n]``. ``dac_h`` and ``dac_v`` carry ``y_H`` and ``y_V``.

Changes while samples flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

A coefficient write, the coefficient update at the end of a tap pass, a change of
``dpd_enable`` and a table write each take effect between two samples. Every sample is
computed wholly with the old values or wholly with the new ones; the sample at which the
change lands is not specified, because the register port is asynchronous. It lands on a
sample taken before ``reg_ack`` of the write rises. The tap pass
changes all coefficients between the same two samples.

Register port
-------------

Handshake
~~~~~~~~~

The port is a four-phase level handshake on ``clk_reg``. The requester sets ``reg_we``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until
``reg_ack`` rises. It then lowers ``reg_req``, and ``reg_ack`` falls at the second
``clk_reg`` edge after that, because ``reg_req`` passes through its port register first. A new request may be raised once ``reg_ack``
is low. ``reg_rdata`` is valid while ``reg_ack`` is high, for reads; after a write it is
unspecified.

Every access waits a bounded time. From the edge that samples ``reg_req`` high to the
edge that drives ``reg_ack`` high, an access takes at most 8 ``clk_reg`` cycles plus the
``clk_dsp`` wait of the access table below. The stated waits are in ``clk_dsp`` cycles.

Register map
~~~~~~~~~~~~

Word addresses are 12 bits. Tap words at or above ``TAPS`` are unmapped. Unmapped words
read zero and ignore writes, and so do the reserved bits of every register. A write to an
unmapped or read-only word sets no ``access_error`` and marks no capture stale.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``CONTROL``
     - read, write
     - bit 0 ``dpd_enable``, bit 1 ``auto_enable``
   * - 0x001
     - ``COMMAND``
     - write, reads 0
     - bit 0 capture trigger, bit 1 tap pass, bit 2 table pass, bit 3 abort
   * - 0x002
     - ``STATUS``
     - read, write one to clear bits 8 to 12
     - see below
   * - 0x003
     - ``FB_DELAY``
     - read, write
     - bits 7:0, feedback capture delay in cycles
   * - 0x004
     - ``MU_TAPS``
     - read, write
     - bits 4:0, tap step shift
   * - 0x005
     - ``MU_TABLE``
     - read, write
     - bits 4:0, table step shift
   * - 0x006
     - ``PASS_COUNT``
     - read
     - bits 15:0, passes completed since reset, wrapping
   * - 0x007
     - ``BUSY_CYCLES``
     - read
     - bits 15:0, ``clk_dsp`` cycles of the last completed pass
   * - 0x008
     - ``IDENT``
     - read
     - ``0x58500100 + TAPS``
   * - 0x040 + k
     - ``TAP_HV[k]``
     - read, write
     - ``c_HV[k]``: bits 15:8 I, bits 7:0 Q
   * - 0x048 + k
     - ``TAP_VH[k]``
     - read, write
     - ``c_VH[k]``, same layout
   * - 0x400 to 0x4FF
     - table H0
     - read, write
     - table 0 of H, the whole 32-bit word
   * - 0x500 to 0x5FF
     - table H1
     - read, write
     - table 1 of H
   * - 0x600 to 0x6FF
     - table V0
     - read, write
     - table 0 of V
   * - 0x700 to 0x7FF
     - table V1
     - read, write
     - table 1 of V
   * - 0x800 to 0x9FF
     - capture ref H
     - read, write
     - bits 23:0 a sample, bits 31:24 read zero and ignore writes
   * - 0xA00 to 0xBFF
     - capture ref V
     - read, write
     - same
   * - 0xC00 to 0xDFF
     - capture fb H
     - read, write
     - same
   * - 0xE00 to 0xFFF
     - capture fb V
     - read, write
     - same

All control registers reset to zero.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``capture_busy``
     - a capture is running
   * - 1
     - ``pass_busy``
     - a pass is running
   * - 2
     - ``pass_kind``
     - kind of the running or last pass that ran, 0 tap, 1 table; a refused pass leaves it
   * - 3
     - ``capture_valid``
     - the last capture completed with every feedback sample valid and was not aborted
   * - 4
     - ``capture_stale``
     - the last capture was disturbed by a tap, table or ``dpd_enable`` change
   * - 5
     - ``capture_dpd``
     - ``dpd_enable`` as saved by the last trigger
   * - 8
     - ``capture_done``
     - a capture completed (write one to clear)
   * - 9
     - ``pass_done``
     - a pass completed (write one to clear)
   * - 10
     - ``dropped``
     - a command was dropped (write one to clear)
   * - 11
     - ``pass_error``
     - a pass was refused and updated nothing (write one to clear)
   * - 12
     - ``access_error``
     - a write that the access table marks not done (write one to clear)

A tap word reads the tap's accumulator rounded to the coefficient,
``sat(rnd(acc, 16), -128, 127)`` for each part. Writing a tap sets the datapath
coefficient to the written value and loads the accumulator with the value in bits 23:16
and zero below.

Commands
~~~~~~~~

A write to ``COMMAND`` acts on the first set bit in the order abort (bit 3), trigger
(bit 0), tap pass (bit 1), table pass (bit 2), and ignores the others.

- Abort stops a running capture or pass at once, marks the capture invalid
  (``capture_valid`` = 0) and clears ``auto_enable``. Abort while idle only clears
  ``auto_enable``.
- A trigger, tap pass or table pass while a capture or pass runs is dropped and sets
  ``dropped``. So is any of the three while ``auto_enable`` is 1.
- A pass started on a capture that is not valid, or is stale, or when there has been no
  capture since reset, updates nothing and sets ``pass_error`` at once; no pass runs. A
  table pass on a capture with ``capture_dpd`` = 0 does the same, because its error does
  not depend on the tables.

Capture
-------

A trigger saves the coefficients, ``dpd_enable`` and ``FB_DELAY`` and starts the capture.
``capture_busy`` rises and ``capture_valid`` and ``capture_stale`` clear. The reference
capture writes the modulator samples ``x_H`` and ``x_V``, as the datapath took them, into
words 0 to 511 of captures ref H and ref V for 512 consecutive samples, starting with a
sample ``s`` taken between the rise of ``reg_req`` and the rise of ``reg_ack`` of the
triggering write. With the saved delay ``d``, word ``i`` of the feedback captures holds
the observation sample taken at the same edge as modulator sample ``s + d + i``, or zero
where ``obs_valid`` was low at that edge. Any such zero marks the capture invalid. The
capture ends, with ``capture_busy`` low and ``capture_done`` set, once word 511 of the
feedback captures is written, 512 + ``d`` samples after ``s``.

A register write to a tap or a table, or a change of ``dpd_enable``, while the capture runs
marks it stale. A register write to a capture word after the capture has ended changes
neither its validity nor its saved values, so software can load its own capture.

Adaptation passes
-----------------

Both passes step through the capture one pair ``n`` at a time, ``n`` = 0 to 511, each pair
taking a slot of ``TAPS + 1`` cycles. A pass reads word ``n`` of all four captures once,
in the first cycle of the pair's slot, and keeps what the later stages of the pair need in
registers. A pass uses ``MU_TAPS`` or ``MU_TABLE`` as it was when the pass started. Pairs
with ``n < TAPS`` take their slots and update nothing. ``ref_H``,
``ref_V``, ``fb_H`` and ``fb_V`` are the capture words, as 12-bit parts, and the error is
``e[n] = fb[n] - ref[n]`` for each polarization, with 13-bit parts. The pairs are applied
in order, so the result equals one update after another even when consecutive pairs meet
one accumulator or table entry.

``pass_busy`` is high for ``512 (TAPS + 1)`` slot cycles plus a tail of at most 16 cycles.
At the end ``pass_done`` is set, ``PASS_COUNT`` counts one up and ``BUSY_CYCLES`` gives the
number of cycles for which ``pass_busy`` was high.

Tap pass
~~~~~~~~

Each tap has a 24-bit accumulator per part, whose bits 23:16 are the coefficient. For every
pair ``n >= TAPS`` and every ``k`` < ``TAPS``::

   acc_HV[k] = sat(acc_HV[k] + rnd(-(e_H[n] conj(ref_V[n-k])), MU_TAPS), -2^23, 2^23 - 1)
   acc_VH[k] = sat(acc_VH[k] + rnd(-(e_V[n] conj(ref_H[n-k])), MU_TAPS), -2^23, 2^23 - 1)

The product is negated before it is rounded. When the pass ends, every coefficient becomes
``sat(rnd(acc, 16), -128, 127)`` of its accumulator, all between the same two samples. An
aborted tap pass reloads every accumulator from its coefficient (bits 23:16, zero below)
and leaves the coefficients as they were.

Table pass
~~~~~~~~~~

The pass rebuilds the precancelled samples from the reference capture and the saved
coefficients ``c'``, with the datapath's precanceller arithmetic: ``u_H[n]`` from
``ref_H[n]`` and ``ref_V[n-k]``, ``u_V[n]`` from ``ref_V[n]`` and ``ref_H[n-k]``. The index
``idx[n]`` is the datapath's function of ``u[n]``. A table word is taken as two 16-bit
gains, ``GI = {G_I, guard_I}`` and ``GQ = {G_Q, guard_Q}`` (LSB 2^-14). For every pair
``n >= TAPS``, for H (and alike for V)::

   a = e_H[n] conj(u_H[n])
   b = e_H[n] conj(u_H[n-1])
   H0[idx_H[n]]   = sat(H0[idx_H[n]]   - rnd(a, MU_TABLE), -32768, 32767)
   H1[idx_H[n-1]] = sat(H1[idx_H[n-1]] - rnd(b, MU_TABLE), -32768, 32767)

for each part (the real part updates ``GI``, the imaginary part ``GQ``), and the word is
written back whole. An aborted table pass keeps the updates of the pairs already written;
the pair in flight is either written whole or not at all.

Auto mode
---------

With ``auto_enable`` at 1 the engine repeats a capture followed by a pass. The first pass
is a tap pass. After a completed tap pass the next is a table pass if ``dpd_enable`` is 1,
and a tap pass otherwise; after a table pass the next is a tap pass. A pass that is
refused (invalid or stale capture, or a table pass on a capture with ``capture_dpd`` = 0)
sets ``pass_error`` and does not change the order. Setting ``auto_enable`` from 0 to 1
starts the order again. A manual capture or a pass that runs when ``auto_enable`` is set
finishes, and the order then starts with a new capture and a tap pass. An auto capture that
still runs from before ``auto_enable`` was cleared is kept as the first capture of the order,
and a tap pass follows it. The kind of every later pass
is chosen when that pass starts, from ``dpd_enable`` at that time. The next capture starts
once the pass has ended, or at once after a refused pass, but never while a register
access to a capture is waiting. The next capture takes its first sample at most 8 cycles
after the pass ends or is refused, unless a register access is open or waiting then. Clearing ``auto_enable`` lets the running capture or pass
finish.

Register access during captures and passes
------------------------------------------

A table or capture access uses its memory's read-write port. A table pass shares that port
of the tables for its read-modify-writes. The captures are single-ported, so their
read-write port carries the capture writes, the reads of both kinds of pass and the
register accesses. A capture write from the capture control takes the port first, then a
pass read, then a register access. A register read of a capture word that meets a pass
read waits one cycle. The next pass read comes a whole slot (at least two cycles) later,
and the register read is done at once for every ``TAPS``. A capture and a pass never run
together. The table gives the outcome of each access and its wait in ``clk_dsp`` cycles.
"At once" is at most 8 cycles.

.. list-table::
   :header-rows: 1

   * - access
     - idle
     - capture
     - tap pass
     - table pass
   * - control, status
     - at once
     - at once
     - at once
     - at once
   * - tap read
     - at once
     - at once
     - at once, the running accumulator
     - at once
   * - tap write
     - at once
     - done, capture stale
     - not done, ``access_error``
     - not done, ``access_error``
   * - table read
     - at once
     - at once
     - at once
     - in the next free read-write cycle, at most 8 + ``TAPS`` + 1; with ``TAPS`` = 1 after
       the pass
   * - table write
     - at once
     - done, capture stale
     - at once
     - not done, ``access_error``
   * - capture read
     - at once
     - after the capture, at most 8 + 512 + ``FB_DELAY``
     - at once
     - at once
   * - capture write
     - at once
     - after the capture
     - not done, ``access_error``
     - not done, ``access_error``

A register access to a capture that waits for a capture is done before the pass that
follows it starts. A write that is not done still gets its acknowledge. A table write from the register port
in the same cycle as the datapath's read of that entry gives the datapath the new word. A
write to ``CONTROL`` that changes ``dpd_enable`` during a capture marks it stale. A write to
``FB_DELAY`` during a capture has no effect on that capture.

Scan
----

With ``scan_mode`` at 1 both reset synchronizers are bypassed, so ``rst_dsp_n`` and
``rst_reg_n`` act directly, and with ``scan_en`` at 1 every clock gate passes its clock.
There are eight chains from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``clk_dsp`` and chain 7 on ``clk_reg``. In shift mode both clock pins run at 20 MHz.

ECO revision: rounded table index
---------------------------------

The ECO revision differs from the base revision in the table index alone. Every port,
register and timing rule above holds for both revisions, and ``IDENT`` reads the same value
in both.

With ``m = uI^2 + uQ^2`` (0 to 8,380,418, since each part is within 2047), the two
revisions form the index as follows:

.. list-table::
   :header-rows: 1

   * - revision
     - index
     - bit for bit
   * - base
     - ``floor(m / 2^15)``
     - bits 22:15 of ``m``
   * - ECO
     - ``sat(rnd(m, 15), 0, 255)``
     - bits 22:15 of ``m`` plus bit 14 of ``m``, held at 255 where the sum is 256

The ECO index is one higher than the base index exactly when bit 14 of ``m`` is 1, unless
the base index is already 255, and a squared magnitude exactly at a half step rounds up. For
k from 0 to 255 the two indices compare as follows:

.. list-table::
   :header-rows: 1

   * - ``m``
     - base index
     - ECO index
   * - 32768 k to 32768 k + 16383
     - k
     - k
   * - 32768 k + 16384 to 32768 k + 32767, k below 255
     - k
     - k + 1
   * - 8,372,224 to 8,380,418
     - 255
     - 255, clamped from 256

The rounded value reaches 256 only near full scale, for example at ``u = 2047 + j2045`` or
``u = 2046 + j2046``. The same index addresses both tables of a polarization in the
datapath, and the table pass of the adaptation engine reads and writes the entries
``H0[idx_H[n]]`` and ``H1[idx_H[n-1]]`` (and alike for V) with it, so a table that was
trained on one revision is offset by up to one entry on the other.
