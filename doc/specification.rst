ORXEQ specification
===================

The observation-path inverse equalizer (``orxeq``) estimates the inverse
response of the observation receiver from one capture of the reference and
observation streams, and then filters the captured observation with those taps
for the EVM and ACLR metrics block. One instance serves all 16 transmit chains
in turn through the observation switch. It is one flat level in ASAP7, closed at
1.125 GHz at SS 0.63 V 100 C with 5% OCV.

The ports, the register map and the outcome of every request that can meet
another are in the ORXEQ interface specification. This document is the plan:
units, number formats, schedules, clocks, resets, floorplan and budgets. The
bit-exact reference model (``model/orxeq_model.py``) implements every rule
below, and where the two disagree this document is corrected first.

Data flow
---------

An estimate runs as one sequence:

#. Capture stores 1,024 samples of each stream, aligned by a programmable delay.
#. The spectral estimator starts as soon as the first macro of each capture
   pair is full. For each of up to seven half-overlapped 256-sample segments it
   transforms the reference (X), keeps it in ``u_refspec``, transforms the
   observation (Y), and adds X·conj(Y) and abs(Y)² into ``u_xspec`` and
   ``u_pspec``.
#. The spectral estimator normalizes both sums and runs two inverse transforms,
   giving the cross-correlation and then the autocorrelation.
#. The solver converts lags 0 to 31 of each to FP32, adds the regularization
   weight to lag 0 and solves the Hermitian Toeplitz system by the Levinson
   recursion on one pipelined FMA. The taps are rounded to 14 bits and written
   to the FIR's shadow set.
#. The FIR swaps the new taps in at a frame boundary and filters the 1,024
   captured observation samples, one output per 16 clk_fast cycles with two
   lanes.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Clocks and resets
     - ``orxeq_clkrst``
     - clk_fast, clk_cfg
     - divider gates, test clock mux, reset synchronizers
   * - Capture
     - ``orxeq_capture``
     - clk_fast, clk_div2
     - input registers, alignment windows, packing, four capture SRAMs, read ports
   * - Spectral estimator
     - ``orxeq_spectral``
     - clk_div2
     - radix-2 FFT with one butterfly, twiddle table, Welch sums, normalization, five SRAMs
   * - Solver
     - ``orxeq_solver``
     - clk_div4
     - lag conversion, FP32 FMA, reciprocal, Levinson sequencer, tap rounding, two SRAMs
   * - Inverse FIR
     - ``orxeq_fir``
     - clk_fast
     - window, active and shadow taps, ``MAC_LANES`` lanes, rounding, output FIFO
   * - Register port
     - ``orxeq_regs``
     - clk_cfg, clk_fast
     - handshake, crossing, control and status registers, estimate sequencing

``MAC_LANES`` (1 to 3) is a parameter of the top ``orxeq`` and of
``orxeq_fir`` only. The output interval is ``ceil(32 / MAC_LANES)`` clk_fast
cycles (32, 16 or 11).

Number formats
--------------

We write ``sat16(v)`` for v clamped to [-32768, 32767], ``>>`` for an arithmetic
shift right (floor division by a power of two), and ``fma(a, b, c)`` for the FP32
operation defined under the solver. A complex sample is 16-bit two's complement
I in bits 15:0 and Q in bits 31:16 of a 32-bit word.

Capture
-------

Arming and windows
~~~~~~~~~~~~~~~~~~

Both input ports are registered on clk_fast at the block edge. Capture is armed
by the estimate sequencer. Once armed, it waits for the trigger, the first
clk_fast cycle in which ``ref_tvalid`` and ``obs_tvalid`` are both high at the
ports. Call that cycle t0. The reference window is the 1,024 port cycles
t0 + ``REF_DELAY`` to t0 + ``REF_DELAY`` + 1,023, and the observation window is
the same with ``OBS_DELAY``. Both delays range over 0 to 255. Sample n of a
stream is the one at window cycle n.

TVALID must be high in every cycle of each window. If either stream's TVALID is
low at the port in a cycle of its own window, the estimate is aborted: capture
stops, ``CAPTURE_GAP`` is set, the spectral estimator and the solver return to
idle, and the active taps stay as they were. Samples outside the windows are
not stored. Capture is busy (``CAPTURE_BUSY``) from arming to the end of the
later window or the abort, and no sample of either stream is counted in that
span. A sample that arrives with TVALID high outside it is dropped and counted
in ``DROP_COUNT``.

Packing and storage
~~~~~~~~~~~~~~~~~~~

Samples 2k and 2k+1 of a stream form one 64-bit word, sample 2k in bits 31:0.
Samples 0 to 511 go to macro /0 at word address n/2, samples 512 to 1,023 to
macro /1 at word address (n - 512)/2. One word of each stream is written on each
clk_div2 cycle. Every stream uses the same pipeline (port register, window
select, pair register, clk_div2 write register), so a sample reaches its SRAM at
most 8 clk_fast cycles after it is at the port, plus its programmed delay, on
both streams alike.

A macro is full once its last word is written. The full flags (per macro) are
cleared when capture is armed. The spectral estimator reads only full macros,
and the FIR reads the observation pair only when no estimate is running, so no
capture macro is read and written in one cycle. An assertion in
``orxeq_capture`` checks this.

Spectral estimator
------------------

FFT
~~~

The FFT is a 256-point radix-2 constant-geometry transform with natural-order
input and bit-reversed output. Let ``x`` be the 256 input samples of a stage,
``br7`` the bit reversal of a 7-bit index and ``br8`` of an 8-bit one. Stages
s = 0 to 7 each compute, for i = 0 to 127::

    k      = (br7(i) >> (7 - s)) << (7 - s)
    b      = x[i + 128]
    t      = b                                   if k = 0
    t.re   = (b.re*c[k] - b.im*d[k] + 2^14) >> 15  otherwise
    t.im   = (b.re*d[k] + b.im*c[k] + 2^14) >> 15
    y[2i]   = sat16((x[i] + t + 1) >> 1)          (per component)
    y[2i+1] = sat16((x[i] - t + 1) >> 1)

The twiddle is ``w = c[k] + j*d[k]`` with::

    c[k] = clamp(floor(32768*cos(2*pi*k/256) + 0.5), -32768, 32767)
    d[k] = -clamp(floor(32768*sin(2*pi*k/256) + 0.5), -32768, 32767)   forward
    d[k] = +clamp(floor(32768*sin(2*pi*k/256) + 0.5), -32768, 32767)   inverse

After stage 7, position p holds bin ``br8(p)``. Halving at every stage gives
DFT/256 (forward) and the inverse DFT with its 1/256 (inverse), so a full-scale
tone stays inside 16 bits. Stage 0 has k = 0 for every butterfly and uses no
multiplier.

Memory layout
~~~~~~~~~~~~~

A bank word w holds positions 2w (bits 31:0) and 2w+1 (bits 63:32). A stage
reads words m and 64+m and writes words 2m and 2m+1 for butterflies 2m and
2m+1, so one bank is read and the other written, two words every two clk_div2
cycles. Stage 0 writes ``u_fft_bank0``, and stage 7 writes ``u_fft_bank1``. A
stage starts only after the previous stage's last write.

Forward stage 0 reads the capture SRAMs directly. Segment g (0 to 6) covers
samples 128g to 128g + 255, so butterfly pair m reads global word 64g + m and
64g + 64 + m of the stream (word 256 onward is macro /1).

After the last stage, bank1 word w holds bin ``br7(w)`` in bits 31:0 and bin
``br7(w) + 128`` in bits 63:32.

Reference spectrum
~~~~~~~~~~~~~~~~~~

``u_refspec`` holds bin k of X at address k. The low half of every word that the
reference transform's last stage writes goes into ``u_refspec`` at once. The high
halves are copied from bank1 during stage 0 of the observation transform, which
leaves bank1 idle.

Welch sums
~~~~~~~~~~

For each segment and bin k, with X and Y the 16-bit forward results::

    cross.re = (X.re*Y.re + X.im*Y.im) >> 3
    cross.im = (X.im*Y.re - X.re*Y.im) >> 3
    power    = (Y.re*Y.re + Y.im*Y.im) >> 2

The products are formed exactly (33 bits) before the shift. ``u_xspec`` word k
holds the signed 32-bit sums (re in bits 31:0, im in 63:32) and ``u_pspec`` word
k the unsigned 32-bit power sum. Segment 0 writes the products, later segments
add them. Seven full-scale segments cannot wrap either sum: a segment adds at
most 2^28 to a cross component and 2^29 to a power bin, and 7 * 2^29 < 2^32.
The Welch pass takes two clk_div2 cycles a bin (read, then write, on
single-port SRAMs), and uses the butterfly's four multipliers for the six
products.

``SEGMENTS`` (1 to 7, 0 taken as 1) sets the number of segments.

Normalization
~~~~~~~~~~~~~

During the last Welch pass the unit tracks ``mx``, the largest of
abs(cross.re) and abs(cross.im) over all bins of the final sums, and ``mp``, the
largest final power sum. The shifts are the least values with::

    mx < 2^(15 + sh_x)        sh_x in 0 to 17
    mp < 2^(15 + sh_p)        sh_p in 0 to 17

Inverse stage 0 then reads ``v >> sh_x`` (or ``v >> sh_p``), which fits 16 bits.
A small signal thus keeps its precision into the inverse transform, and the
solver restores the scale in the FP32 exponents. The shifts of the last
estimate can be read in ``SCALE``.

Inverse transforms
~~~~~~~~~~~~~~~~~~

The inverse transform of the cross sums runs first, then the one of the power
sums (imaginary part 0). Inverse stage 0 reads bins i and i+128 from
``u_xspec`` or ``u_pspec``, one bin a word, so it runs at half rate (256
clk_div2 cycles). Lag m (0 to 127) of a result is in bank1 word ``br7(m)``,
bits 31:0.

The second transform overwrites bank1 from its stage 1. During its stage 0,
which writes only bank0, bank1 still holds the cross-correlation, and the solver
reads its lags 0 to 31. The spectral estimator does not start stage 1 until the
solver has finished. After the second transform the solver reads the
autocorrelation lags in the same way.

Solver
------

FP32 operation
~~~~~~~~~~~~~~

Every floating-point value is IEEE 754 binary32. The only operation is::

    fma(a, b, c) = round(a*b + c)

computed exactly and rounded once to nearest, ties to even. Subnormal inputs are
read as zero and subnormal results are flushed to +0. An exact zero result is
+0. A result beyond the largest finite value is clamped to it, with its sign.
NaN and infinity do not occur. A product alone is ``fma(a, b, +0)``. The FMA has
at most 4 clk_div4 pipeline stages.

Lag conversion
~~~~~~~~~~~~~~

A 16-bit lag component v of the cross-correlation becomes ``v * 2^(sh_x + 3)``
and of the autocorrelation ``v * 2^(sh_p + 2)``, both exactly. The factors undo
the normalization and the Welch shifts, so both sets are in one scale and the
taps come out right. We call the cross lags p[0..31] and the autocorrelation
lags r[0..31]. The imaginary part of r[0] is not used.

Regularization
~~~~~~~~~~~~~~

``WEIGHT`` (16 bits) gives w = WEIGHT * 2^-16 and ``FLOOR`` (16 bits) gives the
floor F = FLOOR * 2^(sh_p + 2), the lag rounding error scaled like r. Then::

    lam = fma(r[0].re, w, 0)
    lam = F          if not (lam > F)
    E0  = fma(r[0].re, 1.0, lam)

Comparisons are on the values (both are non-negative). The default FLOOR of 16
lies above the lags' rounding error, which is about 8 LSB after eight rounded
stages.

Reciprocal
~~~~~~~~~~

``recip(E)`` for positive normal E with exponent field ``ef`` and fraction
``f``: let idx = f[22:16] and ``S = floor(65536/(257 + 2*idx) + 0.5)`` (128 to
255). The seed has sign 0, exponent field 253 - ef and fraction
``(S - 128) << 16``. Then::

    e  = fma(-E, x0, 1.0);  x1 = fma(x0, e, x0)
    e  = fma(-E, x1, 1.0);  x2 = fma(x1, e, x1)

and ``recip(E) = x2``. If 253 - ef < 1 the seed is +0.

Levinson recursion
~~~~~~~~~~~~~~~~~~

The recursion solves T h = p with T[i][j] = r[i-j] and r[-m] = conj(r[m]).
The predictor is a[0..n], with a[0] = 1 never stored. Negating a value is exact.
Order 1::

    stop at order 0   if not (E0 > F)
    inv   = recip(E0)
    h[0]  = (fma(p[0].re, inv, 0), fma(p[0].im, inv, 0))

For n = 1 to 31, with a and h of the previous order::

    b.re = r[n].re;  b.im = r[n].im
    for i = 1 to n-1:
        b.re = fma(a[i].re, r[n-i].re, b.re);  b.re = fma(-a[i].im, r[n-i].im, b.re)
        b.im = fma(a[i].re, r[n-i].im, b.im);  b.im = fma(a[i].im, r[n-i].re, b.im)
    g.re = p[n].re;  g.im = p[n].im
    for i = 0 to n-1:
        g.re = fma(-h[i].re, r[n-i].re, g.re); g.re = fma(h[i].im, r[n-i].im, g.re)
        g.im = fma(-h[i].re, r[n-i].im, g.im); g.im = fma(-h[i].im, r[n-i].re, g.im)
    k.re = fma(-b.re, inv, 0);  k.im = fma(-b.im, inv, 0)
    for i = 1 to n-1, with q = a[n-i] of the previous order:
        a'[i].re = fma(k.im, q.im, fma(k.re, q.re, a[i].re))
        a'[i].im = fma(-k.re, q.im, fma(k.im, q.re, a[i].im))
    a'[n] = k
    E'   = fma(k.im, b.im, fma(k.re, b.re, E))
    stop at order n   if not (E' > F)
    inv  = recip(E')
    u.re = fma(g.re, inv, 0);  u.im = fma(g.im, inv, 0)
    for i = 0 to n-1, with c = a'[n-i] (c = k for i = 0):
        h'[i].re = fma(u.im, c.im, fma(u.re, c.re, h[i].re))
        h'[i].im = fma(-u.re, c.im, fma(u.im, c.re, h[i].im))
    h'[n] = u

Each value is defined by exactly this chain of operations. The RTL may issue
independent chains in any order and interleave them, but every chain keeps the
order written here, so the taps are bit-exact to the model.

When the recursion stops at order n < 32, taps n to 31 are zero, taps 0 to n-1
are those of order n, and ``ORDER_LIMITED`` is set. This is the DR7 rule: the
recursion never divides by a prediction error at or below the floor. ``ORDER``
gives n (0 to 32).

Tap rounding
~~~~~~~~~~~~

A tap component h becomes ``clamp(floor(h*4096 + 0.5), -8192, 8191)``, a signed
14-bit value with 12 fractional bits (range -2 to just under 2). A clamp sets
``TAP_SAT``. The product by 4096 is exact. The solver writes the 32 rounded taps
into the FIR's shadow set and then reports completion.

Workspace
~~~~~~~~~

``u_ws0`` holds p and r, and ``u_ws1`` holds a and h, one complex FP32 value
(re in bits 31:0, im in 63:32) a word. The word addresses are the solver's
choice.

Inverse FIR
-----------

The FIR filters the 1,024 captured observation samples y[0..1023]::

    acc[n]   = sum over k = 0..31 of h[k] * y[n-k]      (y[j] = 0 for j < 0)
    out[n]   = sat16((acc[n] + 2048) >> 12)             (per component)

for n = 0 to 1,023, with the complex product formed exactly. out[n] is sent on
``eq_tdata`` in the sample layout, with ``eq_tlast`` on n = 1,023. A pass is one
such frame. Each of the ``MAC_LANES`` lanes does one complex multiply-accumulate
per clk_fast cycle over its share of the taps, in carry-save form inside the
loop, and the carry-propagate add and rounding run once per output outside it.

The taps of a pass are the active set. Loads go to the shadow set, and the
shadow set is copied into the active set only between passes. A load while no
pass runs copies in the clk_fast cycle that follows the request. A load while a
pass runs waits (``load_pending``) and copies in the clk_fast cycle after the
handshake of that frame's last sample, out[1023]: the copy takes the shadow set
as it stands in that cycle, so a shadow write accepted in the cycle of the last
handshake is in it. New taps first apply to out[0] of the next pass, whether
that pass starts at the same boundary or later: a pass that starts at the
boundary is still shifting zeros into its window when the copy lands and uses
no tap before its window is full. The copy is taken from the registered frame
end, not from the handshake itself, so that ``eq_tready`` reaches no tap
register; the sign-off timing report of the routed block, where ``eq_tready``
enabled all 896 active tap registers within its port budget, is the reason for
this change after the RTL freeze.

Register port and sequencing
----------------------------

The register port is a request/acknowledge handshake on clk_cfg. Requests cross
to clk_fast, where the registers live, by a four-phase level handshake through
two-stage synchronizers. The holding registers for address, write data and read
data have no reset and load only from the handshake, so a reset of one side
cannot tear a transfer that the other side is sampling (DR6).

The estimate sequencer in ``orxeq_regs`` runs on clk_fast. A ``START`` command
arms capture and raises ``est_run``. ``est_run`` falls when the solver reports
completion or capture aborts. On completion the new taps are loaded at the next
frame boundary and a pass starts. If a pass is still reading the capture when
``START`` arrives, the start is held until the FIR has read its last capture
word, and ``START_DEFERRED`` is set. The interface specification gives every
command's outcome.

Estimate cycle budget
---------------------

The target is 20,000 clk_div4 cycles from the trigger to ``DONE`` (the taps
written to the shadow set) at seven segments. The cycle model
(``model/orxeq_cycles.py``) computes each row from the schedules above.

.. list-table:: Estimate cycle budget
   :header-rows: 1

   * - Step
     - Work
     - clk_div4 cycles (plan)
   * - Capture head
     - first macro of each pair full (512 samples)
     - 128
   * - Forward FFTs
     - 14 × 1,024 butterflies, one a clk_div2 cycle
     - 7,168
   * - Stage turnaround
     - 14 × 8 stages, bank write to read
     - 336
   * - Welch passes
     - 7 × 256 bins, two clk_div2 cycles a bin
     - 1,792
   * - Inverse FFTs
     - two transforms, stage 0 at half rate
     - 1,200
   * - Lags to FP32, regularization
     - autocorrelation lags after the second transform
     - 64
   * - Levinson
     - 16n + 2 FMA issues for each order n, 8,006 in all, plus dependency tails
     - 8,500
   * - Tap rounding and shadow write
     - 32 taps
     - 64
   * - Total
     -
     - 19,252

The Levinson row holds only if the reciprocal of each prediction error
overlaps the predictor update, the solution inner product runs beside the
predictor inner product, and the FMA latency is at most 4 clk_div4 cycles.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Sinks
   * - clk_fast
     - port ``clk_fast``
     - 888.889 ps
     - capture input side, FIR, registers, divider
   * - clk_div2
     - gate ``u_clkrst/u_gate_div2``
     - 1,777.778 ps
     - capture SRAMs and write side, spectral estimator and its SRAMs
   * - clk_div4
     - gate ``u_clkrst/u_gate_div4``
     - 3,555.556 ps
     - solver and workspace SRAMs
   * - clk_cfg
     - port ``clk_cfg`` through ``u_clkrst/u_mux_cfg``
     - 10 ns
     - register port handshake
   * - clk_scan
     - port ``clk_fast``, shift mode only
     - 10 ns
     - every register

The dividers are clock gates. A two-bit counter on clk_fast enables
``u_gate_div2`` on every second edge and ``u_gate_div4`` on every fourth, so
every clk_div4 edge is also a clk_div2 and a clk_fast edge. While the
synchronized fast reset is asserted both gates are forced open, so the divided
domains see every clk_fast edge and take the reset, and the counter is held at
its reset value. The last forced edge is common to all three clocks, and full
divided periods follow it, so the dividers leave reset in phase (DR5).
``orxeq_clkrst`` gives the fast domain two flags, ``div2_edge_next`` and
``div4_edge_next``, high in a clk_fast cycle that ends on a clk_div2 (or
clk_div4) edge.

Paths between the three related clocks are ordinary single-cycle paths to the
next capturing edge. clk_cfg is asynchronous to all of them.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domains
     - Minimum length
     - Scheme
   * - ``rst_fast_n``
     - clk_fast, clk_div2, clk_div4
     - 8 clk_fast cycles
     - asserted asynchronously, released through a three-stage synchronizer
       on clk_fast, then registered into each domain
   * - ``rst_cfg_n``
     - clk_cfg
     - 3 clk_cfg cycles
     - asserted asynchronously, released through a three-stage synchronizer
       on clk_cfg

Unit flops use synchronous reset, because ASAP7 scan flops have no reset pin.
The 8-cycle minimum covers the synchronizer, the domain reset registers and one
forced edge in each divided domain, with margin. The domain resets fall on the
fourth clock edge after the port rises, and for the three fast domains that edge
is the last forced one.

A reset of ``rst_fast_n`` alone aborts any estimate and pass, clears every
register of the three fast domains (control registers return to their defaults,
taps to zero, sticky status to zero) and drops ``eq_tvalid``. The SRAM contents
are kept but are not used before a new capture. The clk_cfg side is not
disturbed, and a register transfer in progress completes after the reset (see
the interface specification).

A reset of ``rst_cfg_n`` alone clears only the clk_cfg side of the register
port: ``cfg_ack`` falls, a transfer in progress is abandoned and ``cfg_irq`` is
low until the sixth clk_cfg edge after ``rst_cfg_n`` rises. An estimate or pass
goes on.

In test mode the synchronizers are bypassed.

Modes
-----

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Case analysis
   * - func
     - ``constraints/func.sdc``
     - clk_fast, clk_div2, clk_div4, clk_cfg
     - test_mode 0, scan_en 0
   * - shift
     - ``constraints/shift.sdc``
     - clk_scan on port clk_fast
     - the clk_cfg mux's select pins at their test values (test_mode and
       scan_en left free)

Scan uses 16 chains, each inside one clock domain, stitched by location. Clock
gates take ``test_mode`` on their test enable, so in shift every gate passes
clk_scan and the clk_cfg mux selects it. The shift constraints hold the test
value on the mux's two select pins and not on the ``test_mode`` port, because
OpenSTA passes no clock edge through a clock gate whose test enable is held at
1. Every register and SRAM clock pin then has clk_scan, and every register
data pin and SRAM input has a setup and a hold check in shift
(``make check-shift-timed``).

The shift constraints leave ``scan_en`` free, so that both the shift paths and
the capture cycle are timed on clk_scan. In the capture cycle the clk_cfg and
clk_fast registers share one clk_scan edge, and the register-port handshake
flops must meet hold there. The shift mode therefore carries no crossing
exception, and the clock tree stage balances the cfg tree against clk_fast in
test mode. The clk_cfg mux takes clk_fast straight from the port, behind as
many buffers as bring the cfg registers level with the mean clk_fast register
arrival at the slow corner.

Floorplan
---------

The outline follows from 52% utilization (cells, taps and macros over the core)
at 1.6:1, width to height. The macros take 5,658 µm² (five 256x64 at 702.2, four
128x64 at 361.2, two 256x32 at 351.1). The first estimate of about 8,000 µm² of
cells gave a core of about 205 × 128 µm.

The outline was fixed at RTL freeze from the placed design of the frozen RTL,
which holds 12,676 µm² of cells, taps and macros. 52% of the core gives
24,377 µm², and 1.6:1 a height of 123.4 µm. The core is 57 rows high
(123.12 µm) and 1.6 times that wide on the site grid (196.992 µm), so the
utilization target is 52.3% of 24,254 µm². With a 2.16 µm margin the die is
201.312 × 127.44 µm, 25,655 µm².

- West third: the four capture SRAMs in two columns, pins east (MY). The
  reference pair is the west column and the observation pair the east one, each
  pair stacked about mid-height. A band of at least 14 µm along the west edge
  holds the input registers, and the 14 µm channel between the columns holds
  the reference write and read logic.
- East of the observation column: observation write logic, the FIR read
  register at the macro pins, then the FIR lanes, window and taps.
- North centre, flush with the north edge: the spectral SRAMs in pairs facing
  each other across 14 µm channels, the two FFT banks stacked with pins east
  facing ``u_xspec``, then ``u_pspec`` facing ``u_refspec``. The butterfly and
  Welch logic sit south of them.
- East, below the keep-out: the solver, with ``u_ws0`` and ``u_ws1`` stacked
  flush with the east edge, pins west. The output FIFO sits at the east edge
  between them and the keep-out.
- South centre: ``orxeq_clkrst`` and the clock root, placed at the centroid of
  the clock sinks, with ``orxeq_regs`` beside the register pins.
- Northeast corner: a square keep-out a quarter of the core height on a side,
  with no cells and no routing below M6, for the radio unit's process and
  temperature monitor.

Stacked macros keep a 0.96 µm gap (20 M4 tracks) under a placement blockage.
The lowest read-data pin of each macro lies 48 nm above its edge, and with the
macros abutted its wire broke M4 spacing to the obstruction of the macro below.

Signals route on M1 to M7. M8 and M9 carry the power grid.

Power
-----

VDD and VSS use M1 and M2 rails, M5 to M7 straps and M8 and M9 straps, with
block pins on M9. Static drop is at most 3% per rail with each 256x64 macro at
3.5 mW and each other macro at 2.0 mW. No rail or strap below M6 enters the
keep-out.

Timing budgets
--------------

- Capture read to FIR window: the SRAM launches on clk_div2 and the FIR read
  register captures on the next clk_fast edge. 889 ps less 27 ps uncertainty,
  240 ps derated access plus 5% OCV (252 ps), 80 ps skew, about 30 ps of clock
  OCV and 25 ps setup leaves about 475 ps of wire and mux (DR9). Only the
  macro-select mux stands ahead of the read register.
- FIR accumulate loop: carry-save inside the loop, one carry-propagate add per
  output outside it.
- Multipliers are pipelined for clk_fast (FIR) and clk_div2 (butterfly). The
  FP32 FMA takes at most 4 clk_div4 stages.
- Vt: LVT for flops, clock gates and clock buffers, SLVT only where repair needs
  it, at most 28% of cells.
- Insertion delay at most 350 ps for clk_fast and 420 ps for clk_div2 and
  clk_div4, skew at most 80 ps within each and across registers that exchange
  data.

Speed grade at 1,200 MHz
------------------------

The level ``orxeq_1200`` is revision 1 (release 1.2) for radio units whose
converter clock runs at 1,200 MHz. It has the same function, outline, keep-out,
pins and power grid pins as release 1.2, so that the chip top can take either
abstract. Every target holds as above, at these periods:

.. list-table:: Clocks of the grade
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - clk_fast
     - 833.333 ps
     - 25 ps
     - 10 ps
   * - clk_div2
     - 1,666.667 ps
     - 50 ps
     - 10 ps
   * - clk_div4
     - 3,333.333 ps
     - 100 ps
     - 10 ps
   * - clk_cfg, and every clock in shift
     - 10 ns
     - 300 ps
     - 10 ps

The port budgets stay absolute, from the clock's mean arrival: reference input
400 ps, observation input 480 ps, ``eq_tready`` and the metrics outputs 360 ps.
Inside the block that leaves about 408 ps for the reference pin to its register,
328 ps for the observation pin and 448 ps from ``eq_tready``. The register port
crossings and both reset inputs are bounded by one clk_fast period, 833.333 ps.
The capture read to the FIR window keeps about 421 ps for the macro-select mux and
the wire. The SRAM figures for IR drop scale with the clock, to 3.734 mW for each
256x64 macro and 2.134 mW for each other macro.

Two changes to the RTL of revision 1 serve the grade, each a patch applied after
revision 1's:

- Welch read register. The read data of ``u_xspec`` and ``u_pspec`` and the
  segment's product are registered, and the sum is formed in the next cycle.
  The 240 ps derated access and the 32-bit carry then sit in different cycles.
  The write of a bin stays three clk_div2 cycles after its read, so each macro
  still reads and writes on alternate cycles and the pass takes no extra cycle.
  The peak of the last pass is taken from the sums in their write cycle, and the
  shifts ``sh_x`` and ``sh_p`` load in the first cycle of the inverse transform,
  so that bin 255, the last written, is in them.
- Output register. ``eq_tdata``, ``eq_tlast`` and ``eq_tvalid`` come from a
  register at the east pins that loads from the head of the output FIFO only
  while it is empty. ``eq_tready`` reaches only ``eq_tvalid`` and a registered
  transfer flag, from which the FIFO, the count of outputs not yet taken and the
  frame end of the pass control follow one cycle later. Up to five finished
  samples wait under backpressure, and the tap copy, ``FRAME_DONE``,
  ``LOAD_PENDING`` and ``FIR_BUSY`` keep the cycles of revision 1.

The stream differences seen at the ports are listed in the ORXEQ interface
specification, Revisions. Each stream input reaches exactly one register, which
the flow places at its pin, as it does the output registers.

Unit interfaces
---------------

Each unit takes its clocks and an active-high synchronous reset per domain
(``rst_fast``, ``rst_div2``, ``rst_div4``, ``rst_cfg``) from ``orxeq_clkrst``.
A signal named below belongs to the clock domain of its source unit, and a
level that crosses between the related clocks is held for at least one period
of the slower clock.

.. list-table:: Capture
   :header-rows: 1

   * - Signal
     - Dir
     - Clock
     - Meaning
   * - ``cap_arm``
     - in
     - fast
     - one-cycle pulse: clear the full flags and wait for the trigger
   * - ``ref_delay[7:0]``, ``obs_delay[7:0]``
     - in
     - fast
     - window delays, static while armed
   * - ``cap_busy``
     - out
     - fast
     - from ``cap_arm`` to the end of the later window, or to the gap
   * - ``cap_gap``
     - out
     - fast
     - one-cycle pulse: TVALID low in a window, capture stopped
   * - ``ref_dropped``, ``obs_dropped``
     - out
     - fast
     - one-cycle pulse per sample dropped while ``cap_busy`` is low
   * - ``ref_full[1:0]``, ``obs_full[1:0]``
     - out
     - div2
     - macro /0 or /1 of the pair is full
   * - ``spec_rd_en``, ``spec_rd_obs``, ``spec_rd_addr[8:0]``
     - in
     - div2
     - spectral read: stream (1 observation), global word address
   * - ``spec_rd_data[63:0]``
     - out
     - div2
     - word read in the previous clk_div2 cycle, from the macro through the
       select mux
   * - ``fir_rd_en``, ``fir_rd_addr[8:0]``
     - in
     - fast
     - FIR read of the observation pair, sampled at a clk_div2 edge
   * - ``fir_rd_data[63:0]``
     - out
     - div2
     - word read at the last clk_div2 edge, registered by the FIR at the next
       clk_fast edge

.. list-table:: Spectral estimator
   :header-rows: 1

   * - Signal
     - Dir
     - Clock
     - Meaning
   * - ``est_run``
     - in
     - fast
     - level: run one estimate; low returns the unit to idle at once
   * - ``segments[2:0]``
     - in
     - fast
     - static during an estimate
   * - ``spec_busy``
     - out
     - div2
     - estimate running in this unit
   * - ``lag_phase[1:0]``
     - out
     - div2
     - 1: cross lags in bank1, 2: autocorrelation lags in bank1, 0: neither
   * - ``lag_rd``, ``lag_index[4:0]``
     - in
     - div4
     - solver read of lag m; held for a clk_div4 cycle
   * - ``lag_rdata[31:0]``
     - out
     - div2
     - lag m (I bits 15:0, Q bits 31:16), valid at the clk_div4 edge that ends
       the cycle in which ``lag_rd`` was held
   * - ``lag_ack[1:0]``
     - in
     - div4
     - the phase whose lags the solver has read
   * - ``sh_x[4:0]``, ``sh_p[4:0]``
     - out
     - div2
     - normalization shifts, valid from ``lag_phase`` = 1 to the next estimate

.. list-table:: Solver
   :header-rows: 1

   * - Signal
     - Dir
     - Clock
     - Meaning
   * - ``est_run``
     - in
     - fast
     - as above
   * - ``weight[15:0]``, ``floor[15:0]``
     - in
     - fast
     - static during an estimate
   * - ``tap_wr``, ``tap_wr_index[4:0]``, ``tap_wr_data[27:0]``
     - out
     - div4
     - shadow tap write (Q in 27:14, I in 13:0), held for a clk_div4 cycle;
       the FIR may write it on each clk_fast edge of that cycle
   * - ``solve_done``
     - out
     - div4
     - level: taps written; held until ``est_run`` falls
   * - ``order[5:0]``, ``order_limited``, ``tap_sat``
     - out
     - div4
     - results, valid while ``solve_done``

.. list-table:: Inverse FIR
   :header-rows: 1

   * - Signal
     - Dir
     - Clock
     - Meaning
   * - ``fir_load``
     - in
     - fast
     - pulse: copy shadow to active at the next frame boundary (at once if idle)
   * - ``fir_start``
     - in
     - fast
     - pulse: start a pass, after any pending load
   * - ``sw_tap_wr``, ``sw_tap_index[4:0]``, ``sw_tap_wdata[27:0]``
     - in
     - fast
     - register write into the shadow set
   * - ``sw_tap_rdata[27:0]``
     - out
     - fast
     - active tap at ``sw_tap_index``
   * - ``fir_busy``
     - out
     - fast
     - a pass is running (until its last output is accepted)
   * - ``fir_reading``
     - out
     - fast
     - the running pass still has capture words to read
   * - ``load_pending``
     - out
     - fast
     - a copy to the active set waits for the frame boundary; it falls after
       the copy, two cycles after the frame's last handshake
