=====================
idd_slice interface
=====================

The slice takes equalized samples from the read channel's sample spine and
returns decoded user data, both in the clk domain. Software programs the
coefficients and reads status through an APB3 slave in the pclk domain. The
two clocks are asynchronous. Transfers happen at rising edges of their
clock.


Ports
-----

The budget is the external delay of the port as the requirements (section
Targets) give it, for inputs and outputs alike. Hold is checked from 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 10 46

   * - Port
     - Direction
     - Width
     - Clock
     - Budget and notes
   * - ``clk``
     - in
     - 1
     -
     - 1.25 ns, compute clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Active low, synchronized in clk
   * - ``pclk``
     - in
     - 1
     -
     - 10 ns, APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - Active low, synchronized in pclk
   * - ``smp_valid``
     - in
     - 1
     - clk
     - 500 ps
   * - ``smp_ready``
     - out
     - 1
     - clk
     - 500 ps, registered
   * - ``smp_first``
     - in
     - 1
     - clk
     - 500 ps
   * - ``smp_last``
     - in
     - 1
     - clk
     - 500 ps
   * - ``smp_data``
     - in
     - 32
     - clk
     - 500 ps
   * - ``dec_valid``
     - out
     - 1
     - clk
     - 550 ps
   * - ``dec_ready``
     - in
     - 1
     - clk
     - 550 ps
   * - ``dec_first``
     - out
     - 1
     - clk
     - 550 ps
   * - ``dec_last``
     - out
     - 1
     - clk
     - 550 ps
   * - ``dec_parity_errors``
     - out
     - 9
     - clk
     - 550 ps
   * - ``dec_data``
     - out
     - 32
     - clk
     - 550 ps
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - 4.5 ns
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - 4.5 ns
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - 4.5 ns
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - 4.5 ns, byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - 4.5 ns
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - 4.5 ns
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 4.5 ns
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 4.5 ns
   * - ``apb_irq``
     - out
     - 1
     - pclk
     - 4.5 ns, registered, active high
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in the shift mode, 0 in the functional mode
   * - ``scan_in``
     - in
     - 8
     - clk, pclk
     - Shift mode only, chain i enters at bit i
   * - ``scan_out``
     - out
     - 8
     - clk, pclk
     - Shift mode only, chain i leaves at bit i

Chains 0 to 6 are clocked by clk and chain 7 by pclk. The chains are
stitched in the netlist. In the RTL ``scan_in`` is unused and ``scan_out`` is
0.


Sample input
------------

A beat is transferred at a rising edge of clk at which ``smp_valid`` and
``smp_ready`` are both 1. The slice samples ``smp_first``, ``smp_last`` and
``smp_data`` only at such an edge, so the source may change or withdraw a beat
that has not been taken.

A beat carries four 8-bit two's-complement samples. The earliest is in bits 7
to 0, so beat n of a codeword holds samples y(4n) to y(4n+3), with y(4n+i) in
bits 8i+7 to 8i. A codeword is 1,024 beats, with ``smp_first`` on beat 0 and
``smp_last`` on beat 1023.

``smp_ready`` is registered and does not depend on ``smp_*`` in the same cycle.
It is 0 in these cases:

* while the compute reset is active,
* while NEED_COMMIT is 1,
* when the next beat of an open codeword would be its beat 1023 and the
  decoder is busy with the previous codeword (the last-beat hold).

It is 1 otherwise, from one clk cycle after the case ends.

The last-beat hold applies to whatever the beat at that position carries. The
decoder counts as busy from the start of a codeword's decoding until its
``dec_last`` beat has been transferred.

Framing
~~~~~~~

Each accepted beat is classified by the first rule below that matches it. A
beat adds at most one framing error, and the counter FRAMING_ERRORS
saturates at 0xFFFF.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Rule
     - Beat
     - Outcome
   * - 1
     - ``smp_first`` = 1
     - An open codeword is dropped with one framing error. The beat becomes
       beat 0 of a new codeword. If it also carries ``smp_last``, rule 4
       applies to it as well, and the beat still counts one framing error in
       total.
   * - 2
     - No codeword is open, ``smp_first`` = 0
     - The beat is discarded with one framing error.
   * - 3
     - Beat 1023, ``smp_last`` = 1
     - The codeword is complete and is decoded.
   * - 4
     - Beat 0 to 1022, ``smp_last`` = 1
     - The codeword is dropped with one framing error.
   * - 5
     - Beat 1023, ``smp_last`` = 0
     - The codeword is dropped with one framing error.
   * - 6
     - Beat 1 to 1022, ``smp_last`` = 0
     - The beat is stored.

After a drop no codeword is open, and the bank that was being filled is
filled again by the next codeword. Rule 1 holds at every beat position. A beat
with ``smp_first`` at the position of beat 1023 therefore drops the 1,023
beats before it and starts a new codeword, and the source does not lose the
new codeword.

Only complete codewords are decoded, in the order in which their last beats
were accepted.


Decoded output
--------------

A beat is transferred at a rising edge of clk at which ``dec_valid`` and
``dec_ready`` are both 1. Once ``dec_valid`` is 1 it stays 1, and all
``dec_*`` outputs stay stable, until the beat is transferred. The one
exception is the compute reset, which drops ``dec_valid`` at once.
``dec_valid`` does not depend on ``dec_ready`` in the same cycle.

A decoded codeword is 120 beats. Beat t carries the user bits u[32t] to
u[32t+31] with u[32t] in bit 0. ``dec_first`` is 1 on beat 0 only, and
``dec_last`` on beat 119 only. ``dec_parity_errors`` carries the
parity-failure count (0 to 256) on the ``dec_last`` beat and is 0 on the
other beats.

Without back-pressure, at most 8,600 cycles pass from the beat that carries
``smp_last`` to the beat that carries ``dec_last``. With ``smp_valid`` and
``dec_ready`` held high, the slice reaches at least 380 Mb/s, counted as 4,096
channel bits times the clock rate over the longest interval between
successive ``dec_last`` beats.


Register file
-------------

The register file is an APB3 slave. An access takes a setup phase and an
access phase, and completes at the first rising edge of pclk in the access
phase at which ``apb_pready`` is 1. ``apb_pready`` is 1 except while the
register-file reset is active, when it is 0 and the access waits.
``apb_pslverr`` and, for reads, ``apb_prdata`` are valid in the cycle in which
the access completes. A read returns the register's value in that cycle.

The decoder uses ``apb_paddr[11:2]``. ``apb_paddr[1:0]`` are ignored, and
writes are full 32-bit writes. Unused bits read 0, and writes to them
are ignored. Reads have no side effects.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 10 18 10 24

   * - Address
     - Register
     - Access
     - Bits
     - Field
     - Reset
     - Notes
   * - 0x000
     - CTRL
     - W
     - 0
     - COMMIT
     - 0
     - Writing 1 requests a commit. Reads as 0.
   * - 0x004
     - STATUS
     - RO
     - 0
     - COMMIT_PENDING
     - 0
     - See Commit
   * -
     -
     -
     - 1
     - NEED_COMMIT
     - 1
     - Synchronized clk-side level
   * - 0x008
     - IRQ_STATUS
     - RO, W1C
     - 0
     - NEED_COMMIT
     - 1
     - The same level, not clearable
   * -
     -
     -
     - 1
     - FRAMING
     - 0
     - Sticky, write 1 to clear
   * -
     -
     -
     - 2
     - DONE
     - 0
     - Sticky, write 1 to clear
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 2:0
     - Enables
     - 0x1
     - Bit i enables IRQ_STATUS bit i
   * - 0x010
     - CODEWORDS
     - RO
     - 15:0
     - Count
     - 0
     - Codewords whose ``dec_last`` beat was transferred since the compute
       reset, wraps
   * - 0x014
     - FRAMING_ERRORS
     - RO
     - 15:0
     - Count
     - 0
     - Framing errors since the compute reset, saturates at 0xFFFF
   * - 0x018
     - PARITY
     - RO
     - 8:0
     - Count
     - 0
     - Parity-failure count of the last codeword whose ``dec_last`` beat was
       transferred
   * - 0x020
     - TAPS
     - RW
     - 7:0
     - TAP0
     - 0x28
     - Target tap g0, signed
   * -
     -
     -
     - 15:8
     - TAP1
     - 0x14
     - Target tap g1, signed
   * - 0x040 + 4p
     - PATTERN_p
     - RW
     - 7:0
     - A1
     - 0x00
     - Predictor tap, signed Q1.6
   * -
     -
     -
     - 15:8
     - A2
     - 0x00
     - Predictor tap, signed Q1.6
   * -
     -
     -
     - 23:16
     - IV
     - 0x40
     - Inverse variance, unsigned
   * -
     -
     -
     - 31:24
     - LV
     - 0x00
     - Log-variance term, unsigned

PATTERN_p exists for p = 0 to PATTERNS-1, so the registers occupy 0x040 to
0x04C at the slice's setting of 4 patterns. TAPS and PATTERN_p are the staging set.
They read back what software wrote, not the active set, which software cannot
read. The reset values of STATUS.NEED_COMMIT and IRQ_STATUS.NEED_COMMIT are
those after a compute reset.

An access answers PSLVERR in the following cases, and a write that answers
PSLVERR has no effect.

* Any access to an unmapped address. A read then returns 0.
* A write to STATUS, CODEWORDS, FRAMING_ERRORS or PARITY.
* A write to TAPS or a PATTERN_p register while COMMIT_PENDING is 1.
* A write to CTRL with COMMIT = 1 while COMMIT_PENDING is 1.

A write to CTRL with COMMIT = 0 has no effect and no error. A write to
IRQ_STATUS clears FRAMING and DONE where it writes 1 and ignores bit 0.

Commit
~~~~~~

The active coefficient set changes only as a whole, and only while the
decoder is idle. A codeword decodes with the set that is active when its
decoding starts, which is right after its last beat is accepted.

1. Software writes TAPS and the PATTERN_p registers while COMMIT_PENDING is
   0.
2. Software writes CTRL.COMMIT = 1. COMMIT_PENDING rises with the write.
3. The clk side copies the staging set into its holding register and
   acknowledges it. COMMIT_PENDING falls when the four-phase handshake has
   completed.
4. The holding set becomes active at the next clk cycle in which the decoder
   is idle. NEED_COMMIT falls then.

With no compute reset active and no earlier set waiting, COMMIT_PENDING falls
within 20 pclk cycles of the write. A codeword whose last beat is accepted
after COMMIT_PENDING has fallen, with no other codeword decoding at that time,
decodes with the new set.

Status
~~~~~~

The clk side keeps CODEWORDS, FRAMING_ERRORS, PARITY and two sticky events,
a codeword done (its ``dec_last`` beat transferred) and a framing error,
gathered since the last transfer. A four-phase handshake carries a snapshot
of these to the pclk side over and over. The pclk side loads its copies from
each snapshot and ORs the events into IRQ_STATUS.DONE and IRQ_STATUS.FRAMING.
A change on the clk side shows in the registers within 20 pclk cycles, or
within 20 pclk cycles of the end of a reset that acts in that time.

pclk may stop between APB accesses, but not while ``rst_n`` is low or
within four pclk cycles after it falls. A status request that the compute
reset withdraws must be captured or seen low on the pclk side before the clk
side loads the next snapshot. Decoding goes on while pclk is stopped, and the
registers catch up within 20 pclk cycles of its restart.

NEED_COMMIT does not travel with the snapshot. It is a clk-side level with a
two-flop synchronizer of its own, and it shows in STATUS and IRQ_STATUS
within 4 pclk cycles of a change.

Interrupt
~~~~~~~~~

``apb_irq`` is the OR of the bits of IRQ_STATUS & IRQ_ENABLE, registered in
pclk, so it follows them one pclk cycle later. It falls at the first pclk
edge at which the register-file reset acts and stays 0 until the reset has
ended. Because IRQ_ENABLE resets to 0x1, the NEED_COMMIT interrupt is
enabled from reset. ``apb_irq`` changes only on pclk edges, so pclk must run
while software waits for the interrupt.


Resets
------

Each reset passes a two-flop synchronizer, so it acts from the third rising
edge of its clock after the reset input falls up to the second rising edge
after it rises. An input that changes close to an edge can take one edge
more, so the reset then acts from the fourth edge, or up to the third. A
reset input must stay low for at least two cycles of its clock, and both
clocks must run during reset. At power-on the port outputs
hold their flops' power-up values until the reset acts, so a source must not
offer a beat, and a sink must not take a decoded beat, before the third rising
``clk`` edge. From that edge on ``smp_ready`` and ``dec_valid`` are 0 until
the reset has ended. Whatever the APB side powered up with, NEED_COMMIT is 1
after both resets of a power-on have ended, and the sample port stays closed
until software commits a set. A COMMIT written after ``presetn`` has ended
and while ``rst_n`` still acts is the one exception (see the row APB access
while the compute reset acts).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Seen at the ports
   * - ``rst_n`` alone
     - ``smp_ready`` and ``dec_valid`` are 0 while the reset acts. The
       codeword being received and all decoding are lost. The output stops
       between beats, and the next decoded codeword starts with
       ``dec_first``. NEED_COMMIT rises, and ``smp_ready`` stays 0 after the
       reset until a committed set becomes active. CODEWORDS, FRAMING_ERRORS
       and PARITY read 0 once the first snapshot after the reset has arrived.
       The APB side works on throughout, and the staging registers keep their
       values.
   * - ``presetn`` alone
     - ``apb_pready`` is 0 while the reset acts, so no access completes during
       it. Afterwards the staging registers hold their defaults,
       COMMIT_PENDING is 0, IRQ_STATUS.FRAMING and DONE are 0, IRQ_ENABLE is
       0x1, and the status copies read 0 until the next snapshot arrives.
       STATUS.NEED_COMMIT still shows the clk-side level. The sample and
       decoded ports, the decoding and the active set are not affected.

An APB access that starts in the first pclk cycle after ``presetn`` rises
completes normally. If its access phase falls while the reset still acts, it
waits until the reset ends. A beat offered in the first clk cycle after
``rst_n`` rises is not taken, because NEED_COMMIT is 1. After a commit that
follows the reset, ``smp_ready`` is already 1 when COMMIT_PENDING falls, so a
beat offered in the first cycle after that is taken at once.

Beats transferred at the first two edges after ``rst_n`` falls (three, if
the fall is close to an edge) are taken normally and are lost with the
aborted codeword. Accesses that complete at the first two or three edges
after ``presetn`` falls take effect, and the reset then clears what they
wrote.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Staging write (TAPS, PATTERN_p) during a pending commit
     - PSLVERR, no effect. The set being copied stays stable.
   * - COMMIT during a pending commit
     - PSLVERR, no effect.
   * - Staging write while an acknowledged set waits (COMMIT_PENDING = 0)
     - Accepted. The waiting set is not affected.
   * - COMMIT while a codeword decodes
     - The handshake completes and the set waits in the holding register.
       The codeword in flight finishes with the old set. The new set becomes
       active in the first idle cycle after its acknowledge, and the
       codewords whose decoding starts later decode with it. No codeword sees
       a mix of two sets.
   * - Second COMMIT while an acknowledged set waits
     - The clk side takes no new request while a set waits, so COMMIT_PENDING
       stays 1 and staging writes answer PSLVERR. The first set becomes active
       in the next idle cycle, and only then is the second set copied. A
       held last beat starts its codeword within three cycles of the decoder
       becoming idle, while the second set needs at least four cycles (the
       copy and the three-cycle check) before it can become active. Under
       continuous input the next codeword therefore decodes with the first
       set. When no codeword is waiting, the second set may replace the
       first before any codeword uses it. The first set is not overwritten
       while it waits.
   * - Both sample banks full
     - Cannot happen. A bank is full from its last beat until the decoder has
       finished with it. The last beat of the other bank is not accepted
       while the decoder is busy, so at most one bank is full and the other
       holds at most 1,023 beats.
   * - Beat or decoded beat while the compute reset acts
     - No transfer, because ``smp_ready`` and ``dec_valid`` are 0.
   * - APB access while the register-file reset acts
     - It waits (``apb_pready`` = 0) and completes after the reset, against the
       reset values.
   * - APB access while the compute reset acts
     - Completes normally. A COMMIT is pending until the reset has ended and
       the clk side has taken it. Status copies keep their last values until
       the first snapshot after the reset.
   * - Back-pressure on both ports
     - With ``dec_ready`` low the output FIFO fills and SISO 2 stalls, so the
       decoder stays busy. The input takes beats 0 to 1022 of the next
       codeword and then holds its last beat. Nothing is lost, and decoding
       resumes when ``dec_ready`` rises. Gaps in ``smp_valid`` only delay the
       input. The latency bound applies without back-pressure.
   * - ``rst_n`` and ``presetn`` in any order, apart or together
     - The order is free. Each reset does only what its row in Resets says,
       and each side raises a new handshake request only after it has seen
       the acknowledge low, so both handshakes stay consistent. When both
       have been asserted, the staging registers hold their defaults after
       both have ended. If ``presetn`` fell at least two clk cycles before
       ``rst_n`` rose, as at power-on, NEED_COMMIT is then 1 and ``apb_irq``
       rises. Otherwise a commit that was pending may have been taken by the
       clk side after its own reset, as in the row ``rst_n`` during a pending
       commit, and NEED_COMMIT is then 0. Either outcome can occur. A COMMIT
       written after ``presetn`` has ended is handled as in the row APB
       access while the compute reset acts.
   * - NEED_COMMIT across a register-file reset
     - The level is kept on the clk side. STATUS.NEED_COMMIT and
       IRQ_STATUS.NEED_COMMIT show it again as soon as the reset ends. If it
       is 1, ``apb_irq`` rises one pclk cycle later, because IRQ_ENABLE is
       back at 0x1.
   * - Short ``rst_n`` pulse (two clk cycles) during a status transfer
     - NEED_COMMIT is set and stays 1 until a committed set becomes active,
       so the pclk side sees it. The one exception is a commit request that
       is still pending across the reset. The clk side takes it after the
       reset, and NEED_COMMIT can then fall before the pclk side has seen it.
       The sample port is then open with that set.
   * - ``rst_n`` during a pending commit
     - A set waiting in the holding register is discarded. If the request
       is still high after the reset, the clk side takes the set again and
       NEED_COMMIT falls. If the APB side has already seen the acknowledge,
       COMMIT_PENDING falls, with NEED_COMMIT at 1 unless the set is taken
       again. Both can occur together. Software reads NEED_COMMIT once
       COMMIT_PENDING is 0 and commits again if it is 1. When the clk side
       has taken the set again, NEED_COMMIT can still read 1 for one pclk
       cycle after COMMIT_PENDING has fallen, and the second commit then
       does no harm.
   * - ``presetn`` during a pending commit
     - Either the clk side copied the set before it saw ``presetn`` fall,
       and the set becomes active, or the set is not taken and a copy in
       progress is discarded. The order is free, and no mix of old and new
       values is ever loaded. COMMIT_PENDING reads 0 after the reset.
   * - W1C write and a new event on the same bit in one pclk cycle
     - The bit stays set.
   * - Codeword done and framing error in one clk cycle
     - Both are counted and both events are raised.


Pin order
---------

The sample and decoded buses share the south edge on M5, identical on all
eight slices. The first pin is centred 16.044 µm from the die's west edge and
the pitch is 2.016 µm (42 M5 tracks). From west to east:

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Order
     - Pins
     - Count
   * - 1
     - ``smp_data[0]`` .. ``smp_data[31]``
     - 32
   * - 2
     - ``smp_first``
     - 1
   * - 3
     - ``smp_last``
     - 1
   * - 4
     - ``smp_valid``
     - 1
   * - 5
     - ``smp_ready``
     - 1
   * - 6
     - ``clk``
     - 1
   * - 7
     - ``rst_n``
     - 1
   * - 8
     - ``dec_valid``
     - 1
   * - 9
     - ``dec_ready``
     - 1
   * - 10
     - ``dec_first``
     - 1
   * - 11
     - ``dec_last``
     - 1
   * - 12
     - ``dec_data[0]`` .. ``dec_data[31]``
     - 32
   * - 13
     - ``dec_parity_errors[0]`` .. ``dec_parity_errors[8]``
     - 9

The APB and scan pins are on the west edge on M4, below the SRAM band. The
first pin lies about 6 µm below the band, on an M4 track, and the pitch is
0.720 µm (15 M4 tracks). From north to south:

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Order
     - Pins
     - Count
   * - 1
     - ``pclk``
     - 1
   * - 2
     - ``presetn``
     - 1
   * - 3
     - ``apb_psel``
     - 1
   * - 4
     - ``apb_penable``
     - 1
   * - 5
     - ``apb_pwrite``
     - 1
   * - 6
     - ``apb_paddr[0]`` .. ``apb_paddr[11]``
     - 12
   * - 7
     - ``apb_pwdata[0]`` .. ``apb_pwdata[31]``
     - 32
   * - 8
     - ``apb_prdata[0]`` .. ``apb_prdata[31]``
     - 32
   * - 9
     - ``apb_pready``
     - 1
   * - 10
     - ``apb_pslverr``
     - 1
   * - 11
     - ``apb_irq``
     - 1
   * - 12
     - ``scan_en``
     - 1
   * - 13
     - ``scan_in[0]`` .. ``scan_in[7]``
     - 8
   * - 14
     - ``scan_out[0]`` .. ``scan_out[7]``
     - 8

The south edge carries 83 pins and the west edge 101.
