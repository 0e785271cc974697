=========================
idd_slice design review
=========================

The plan of the slice was reviewed before any design work, against the
requirements alone, by reviewers who had no part in writing it. Each finding
is a concrete case worked through the plan that fails, and the design adopts
all fixes. DR-1 to DR-10 come from the first review. A second review of the
corrected plan found DR-11 to DR-14. A third review, of the clocks, resets,
coefficient commit and status crossing after the power-on guard on commit
requests was added, found DR-15 to DR-20. It read the requirements, the
specification and the interface document only.

The last column names the test or check that covers each case. It records
coverage, not results. Testbench runs are given by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With ``smp_valid`` held high, the second codeword was complete in the
       free bank by cycle 2,047 but could not start before the first ended
       near cycle 9,350. It left about 15,600 cycles after its last sample,
       against a limit of 8,600. A run that spaced codewords 8,704 cycles
       apart never met the case.
     - critical
     - The input buffer holds ``smp_ready`` low on a codeword's last beat
       until the decoder is free, so each codeword finishes within the
       budget of 8,412 cycles at any source rate.
     - ``+test=workload`` (five codewords back to back, worst latency at
       most 8,600), ``+test=spine``
   * - DR-2
     - After ``rst_n`` alone the slice waited for a commit that nothing asked
       software for. At power-on the commit waited for a codeword boundary
       while the input waited for the commit, so the sample port stayed
       closed.
     - critical
     - A set becomes active in any cycle in which the decoder is idle. The
       compute reset sets NEED_COMMIT, whose interrupt is enabled from
       reset.
     - ``+test=reset_codeword``
   * - DR-3
     - The clk side read the staging registers at a codeword boundary, up to
       7,000 cycles after the request. A ``presetn`` in between cleared the
       PSLVERR guard, and software could rewrite the staging set under the
       copy, which loaded a torn set.
     - critical
     - The clk side copies the staging set into a clk-side holding register on
       the synchronized request, acknowledges only if the request is still
       high three cycles later, and loads the active set from the holding
       register.
     - ``+test=preset_commit``
   * - DR-4
     - With ``dec_ready`` low the output FIFO's clock gates were closed, so
       the synchronous ``rst_n`` did not reach the FIFO. Four stale words
       left after the reset, ahead of the next codeword, and at power-on
       those registers stayed unknown.
     - major
     - The enable of every clock gate in front of registers with a reset
       includes its domain's synchronized reset.
     - ``+test=reset_output`` (reset during a long output stall), the
       four-state reset simulation
   * - DR-5
     - A compute reset in the middle of the output cut a codeword short. Its
       remaining beats and ``dec_last`` never came, and a receiver took the
       next codeword's 120 beats as the rest of the old one.
     - major
     - The ``dec_first`` port marks the first beat of each codeword.
     - ``+test=reset_output``
   * - DR-6
     - The reliability window of "24 steps" was read as 24 bits. A step of a
       radix-4 SOVA is two bits, and the two readings write different
       extrinsics.
     - major
     - The window is 48 bits (24 radix-4 steps), stated in bits in the
       specification and the model. Each SOVA pass gains 12 cycles.
     - The model's ``test_reliability_window_covers_48_bits`` (an error
       event that rejoins the path more than 24 bits back), the SOVA unit
       testbench against the model's SOVA words, ``+test=workload`` (bit
       exact)
   * - DR-7
     - The throughput figure had no defined basis. 394 Mb/s counted 4,096
       channel bits, while ``dec_data`` carries 3,840 user bits, which gives
       369 Mb/s at the same rate.
     - major
     - Throughput is 4,096 channel bits times the clock rate over the longest
       interval between successive ``dec_last`` beats with ``smp_valid`` held
       high, the basis of the requirements' 380 Mb/s.
     - ``+test=workload`` (``FIGURE throughput_mbps``, at least 380)
   * - DR-8
     - With the accumulator on every code bit after even parity, bit 16i+15
       is always 0 and the other 15 bits of a block are a one-to-one map of
       the user bits. The SISO's extrinsics on the user bits are then 0 and
       the iteration gains nothing.
     - major
     - The parity sequence is accumulated (a zigzag code). The two-state
       trellis runs through the whole codeword, and the SISO uses 32-bit
       sliding windows.
     - The model's encoder tests (``test_codewords_satisfy_parity_chain``,
       ``test_single_bit_errors_break_one_or_two_checks``) and
       ``test_iteration_gain_on_committed_vectors``, ``+test=workload``
       (codewords whose SOVA 1 errors SISO 2 corrects)
   * - DR-9
     - The outline was sized before scan. Swapping DFFHQNx1 (0.292 µm²) for
       SDFHx1 (0.365 µm²) on 5,500 to 7,800 flops took the placed
       utilization from 53% to 55 or 56%.
     - major
     - The outline is sized from the first synthesis, counting every flop as
       SDFHx1 and counting the tap cells.
     - The CI floorplan check (utilization of the placed design)
   * - DR-10
     - The grid assumed less SRAM power than sign-off computes. The SRAM
       Liberty gives 1.345 pJ per clock edge and 0.129 mW of leakage, which
       is 2.28 mW at 800 MHz, and sign-off adds 1.5 mW per macro.
     - major
     - Each SRAM clock has a separate clock gate, enabled on access cycles, and
       the grid is sized for the Liberty figure plus 1.5 mW per macro.
     - Sign-off's power and IR checks
   * - DR-11
     - NEED_COMMIT was a sticky pclk-side bit fed by the status snapshot. A
       ``presetn`` cleared it while the clk side still held the sample port
       closed, and a short ``rst_n`` during a status transfer could clear the
       event before it crossed. Software then had no sign that a commit was
       needed, and the port stayed closed.
     - critical
     - NEED_COMMIT is a clk-domain level, set by the compute reset and
       cleared only when a committed set becomes active. It crosses by its
       own two-flop synchronizer and drives STATUS.NEED_COMMIT and its
       interrupt, which software cannot clear.
     - ``+test=need_commit``
   * - DR-12
     - The clk side copied the staging set on every request. A second COMMIT
       while an acknowledged set waited for the decoder to go idle
       overwrote the holding register, so the first set never decoded a
       codeword.
     - major
     - The clk side takes no new request while an acknowledged set waits.
       COMMIT_PENDING stays high meanwhile, so staging writes answer
       PSLVERR.
     - ``+test=commit_traffic``, ``+test=regs`` (PSLVERR on writes during a
       pending commit)
   * - DR-13
     - Alleys of 15 µm between SRAM edges leave 11 µm of rows after the two
       2 µm halos. Rows under 14 µm beside a macro get no tap cells, so the
       sample read registers in the alleys had no taps.
     - major
     - Every alley that holds cells is at least 18 µm wide, which leaves rows
       of at least 14 µm.
     - The CI floorplan check (alley widths, taps in each alley row),
       sign-off's placement check
   * - DR-14
     - A beat with ``smp_first`` in the position of the 1,024th beat was
       taken as a 1,024th beat without ``smp_last``. The open codeword was
       dropped together with that beat, so the new codeword lost its beat 0
       and its other 1,023 beats were discarded as stray beats, each counted
       as a framing error.
     - major
     - ``smp_first`` has priority at every beat position. It drops the open
       codeword with one framing error and starts a new codeword with its
       beat.
     - ``+test=framing``
   * - DR-15
     - The specification said that commit requests open once the
       register-file reset has been seen to act and end, without saying
       when the act counts. At power-on the guard's two synchronizers can
       power up showing that reset active and then ended. A guard that
       counted those values opened within three clk edges, took the
       power-up request and staging set after a two-cycle ``rst_n``, and
       made it active about 11 ns after power-on, before the register-file
       reset first acted.
     - critical
     - The act counts only once the ``presetn`` port has been seen high, and
       the record is cleared while the port is seen low, as the RTL already
       did. The specification now states that order (Power-on).
     - ``idd_apb_commit_power_tb`` (1,000 power-ups from random flop values
       and pclk phases, with a self-test on a guard that counts an early
       act), ``+test=power_on`` from all ones and four random starts
   * - DR-16
     - A two-cycle ``rst_n`` pulse drops a status request that may already
       sit in the pclk synchronizer. If the clk side then loaded a new
       snapshot while the pclk side captured the old request, the status
       copies took a mix of two snapshots. The RTL waits 31 clk cycles
       after a compute reset before the next snapshot, which covers three
       pclk cycles, but the interface let pclk stop at any time between
       accesses, and a stopped pclk stretches those cycles without limit.
     - major
     - The interface forbids stopping pclk while ``rst_n`` is low and for
       four pclk cycles after it falls, and the specification gives the
       31-cycle wait and the condition it needs (Crossings). The RTL was not
       changed.
     - ``+test=pclk_stop`` (a two-cycle ``rst_n`` at 16 offsets around a
       status transfer, pclk stopped for 2 to 5 µs after the four edges that
       the interface requires). A simulation cannot show the half-written
       capture itself, so the run also passes with pclk stopped one edge
       early.
   * - DR-17
     - A power-on with ``presetn`` released first, ``rst_n`` held for 2 µs
       and a COMMIT written at 500 ns takes the set after the compute reset,
       so NEED_COMMIT falls. The interface said that NEED_COMMIT is 1 after
       both resets of a power-on, and its row on both resets did not name
       this case. Two other rows tied their outcome to states that software
       cannot see.
     - minor
     - The interface names a COMMIT written after ``presetn`` has ended as
       the exception, the row ``rst_n`` during a pending commit tells
       software to read NEED_COMMIT once COMMIT_PENDING is 0, and the row on
       NEED_COMMIT across a register-file reset raises ``apb_irq`` only while
       NEED_COMMIT is 1.
     - ``+test=reset_commit`` (``rst_n`` at 36 offsets into a pending
       commit, a COMMIT during a 480-cycle ``rst_n``), ``+test=need_commit``
   * - DR-18
     - A reset input that changes close to a clock edge can take one edge
       more through its synchronizer. The interface gave the third edge
       after the fall and the second after the rise as exact.
     - minor
     - The interface gives the third or fourth edge, and the second or
       third, and counts transfers at the first two or three edges.
     - The register-file unit benches built with a synchronizer model
       whose first flop resolves a change within 50 ps of the edge one edge
       late at random (``icarus_regs_late``, ``icarus_regs_late_slow_clk``,
       ``verilator_regs_late_p4``, ``icarus_commit_power_late``), with a
       self-test on a model two edges late. ``tb/run_bench.sh --late-sync``
       runs the top-level bench with it, where only the internal crossings
       resolve late.
   * - DR-19
     - ``apb_irq`` is a pclk register, so it cannot rise while pclk is
       stopped, and software that gates pclk while it waits for the
       interrupt is never woken.
     - minor
     - The interface and the integration notes say that pclk must run while
       software waits for ``apb_irq``.
     - Not covered by a test (a rule for the top).
   * - DR-20
     - A scan shift leaves arbitrary values in the staging set, the request
       flops and the guard. A functional start with ``rst_n`` alone keeps
       the APB side, so the clk side can take a shifted-in request and open
       the sample port without a commit.
     - minor
     - The specification and the integration notes require both resets, as
       at power-on, after a shift and before functional use.
     - ``+test=after_shift`` (four rounds of random inputs with ``scan_en``
       at 1, both resets, commit and a bit-exact codeword). It fails when
       ``presetn`` is left out.

The reviews also worked through the following and found them sound: the QPP
interleaver (a permutation that keeps the parity of j and steps by adders
only), the clip of 170 against 10-bit modular compares, the extrinsic SRAM
slots and the update in place, the framing errors, the word and beat counts,
the 9-bit parity count, the north SRAM band, the pin counts per edge, the
SRAM and port timing budgets, the one-cycle ACS loop with parallel-prefix
arithmetic, and the SLVT cap. The third review found sound the bounds of 20
pclk cycles on COMMIT_PENDING and on the status registers and of 4 on
NEED_COMMIT, the three-cycle check against a register-file reset, the
two-cycle margin of ``presetn`` before ``rst_n`` rises, each phase of the
commit handshake against each reset alone, and the absence of a deadlock.
