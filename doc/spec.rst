==========================
Greiz-PSE specification
==========================

Greiz-PSE solves the long-range potential of the molecular-dynamics accelerator on a grid of
32 x 32 x 16 charges that is periodic in x and y and walled in z. The walls are either Neumann
(a cosine transform across the slab) or Dirichlet (a sine transform). The engine is eight identical
hardened partitions (``pse_partition``) under one top (``pse``) on ASAP7, clocked at 1.067 GHz
(0.937 ns). A solve loads 16,384 charges, transforms them along x, y and z, multiplies each k-point by
its Green's factor, transforms back and unloads 16,384 potentials, in about 36,000 cycles against a
limit of 40,000.

Each partition owns two z-slices while the x and y passes run and 128 whole z-pencils while the z pass
runs. Between the two it swaps data with the other seven through the top's crossbar. The top holds the
crossbar, the stream ports, the sequencer, the eigenvalue tables with the reciprocal unit that refills
the Green's factors, the register port and the particle-bus pass-through. Ports and registers are
specified in the interface document, and the chip-level view in the integration notes.


The solve and its data
======================

Grid and packing
----------------

A grid word is 64 bits, one complex sample, with the real part in bits 31:0 and the imaginary part in
bits 63:32. Partition p owns slices z = 2p and z = 2p+1 during the x and y passes. Slice 2p goes in the
real part and slice 2p+1 in the imaginary part, so each 32-point x transform carries two real pencils
and the x and y passes need nothing from the other partitions.

A partition has 2,048 slots (eight banks of 256 words). During x and y the packed word of column
(x, y) sits in slot ``a = {0, y[4:0], x[4:0]}``. The forward FFTs leave their outputs in bit-reversed
positions, so after the forward y pass the spectrum value W(kx, ky) sits at ``a = {0, pos}`` with::

    pos(kx, ky) = bitrev5(kx) | bitrev5(ky) << 5

Formats
-------

======================= ========= =============== ==================================================
quantity                width     format          note
======================= ========= =============== ==================================================
charge, potential       32        signed integer  potential in units of charge (see scaling)
grid sample             2 x 32    signed integer  real part bits 31:0, imaginary part bits 63:32
twiddle                 16        signed Q2.14    1.0 = 16384
eigenvalue              16        unsigned Q3.13  1.0 = 8192, written by the host
Green's factor          16        unsigned Q5.11  1.0 = 2048
multiplier coefficient  2 x 17    signed          twiddles sign-extended, factors zero-extended
======================= ========= =============== ==================================================

The twiddle ROM holds 32 entries m = 0 to 31 of exp(-2 pi j m / 64)::

    wr(m) = round(16384 * cos(2 pi m / 64))
    wi(m) = round(-16384 * sin(2 pi m / 64))

A conjugate twiddle negates wi. ROM entry 16 is -j (0, -16384), and its conjugate is +j.

The Green's factor of the eigenvalue sum ``S = lx + ly + lz`` (an 18-bit sum of three Q3.13 table
entries) is::

    F = 0                                           if S = 0
    F = min(65535, floor((2^24 + floor(S/2)) / S))  otherwise

which is 1/S rounded to Q5.11. The zero case is k = (0, 0, 0) with cosine walls. A factor of 0 there
gives a zero-mean potential, where a saturated reciprocal would scale the rounding residue of the mean
into every point.

The datapath operation
----------------------

Each arithmetic step of a solve is one issue of the butterfly. An issue reads words A and B (B is 0
when the operation has no second operand), takes the fields ``conj_b``, ``c`` (0, +1, -1, +j or -j),
``sh1`` (0 or 1), the coefficient ``w`` and ``sh2`` (11 for a Green's factor, 14 for a twiddle), and
produces two outputs::

    B'   = conj(B) if conj_b else B
    s0   = sat32(rnd(A + c*B', sh1))
    s1   = sat32(rnd(A - c*B', sh1))
    out0 = s0
    out1 = sat32(rnd(s1 * w, sh2))

The sums are formed per component at 33 bits, and the complex product ``pr = s1r*wr - s1i*wi``,
``pi = s1r*wi + s1i*wr`` is exact at 50 bits. ``sat32`` clamps to [-2^31, 2^31 - 1].

``rnd(x, sh)`` is an arithmetic shift right by ``sh`` that rounds half to even::

    q = x >> sh
    r = x - (q << sh)
    q = q + 1   if r > 2^(sh-1), or if r = 2^(sh-1) and q is odd

and ``rnd(x, 0) = x``. We round half to even on purpose. Rounding half up leaves a small positive bias
in each stage, and the unscaled inverse passes multiply it into a 0.6% error at one grid point of a
random case. Half to even keeps the worst error below 0.06%.

Scaling and the usable charge range
-----------------------------------

Each stage of the forward FFTs halves its outputs (``sh1 = 1``), so the forward x, y and z passes
divide by 32 x 32 x 16 = 16,384. The inverse passes are unscaled and multiply by the same 16,384. The
Green's product drops the Q5.11 point (``sh2 = 11``), so the unloaded potential is the solution of the
discrete Poisson equation in units of charge, with no final scaling. The model's potentials match the
double-precision solution with a ratio of 1.000.

Charges must stay below 2^23 in magnitude. In the forward passes the halving keeps the magnitude of
each value at or below that of the largest input word (sqrt(2) x 2^23). The potential at a point is
bounded by the largest charge times the sum of the magnitudes of G over the grid, where G is the
Green's function in real space. That sum is 48.8 for cosine walls and 32.0 for sine walls, so
potentials stay below 48.8 x 2^23, or 2^28.6. The remaining factor of about five below 2^31 is kept for
the partial sums of the inverse passes, which can exceed the final values. The model flags any
saturated output. None occurs in the six test cases or in the worst pattern for the potential (each
charge at plus or minus 2^23 - 1 with the sign of G), whose largest value anywhere in the solve is
2^28.6.

Because the forward passes divide by 16,384, small charges lose relative precision. The host should
scale its charges toward the top of the usable range.


The solve, phase by phase
=========================

The sequencer runs the phases in order and starts all eight partitions together with ``seq_start`` and
the phase code on ``seq_phase``. A phase ends when all eight partitions have pulsed ``seq_done``.
Since all partitions run the same local address sequence, they finish in the same cycle.

==== ========= ===========================================================
code phase     work in each partition
==== ========= ===========================================================
0    IDLE
1    LOAD      1,024 packed words from the charge stream
2    XFWD      32 forward x transforms (5 stages of 512 butterflies)
3    YFWD      32 forward y transforms
4    SPLIT     510 pairs and 4 self-paired points, 1,024 issues
5    EXFWD     2,048 words out and 2,048 in
6    ZFWD      128 forward 16-point z transforms (4 stages of 1,024)
7    ZMUL      post-twiddle, Green's product, pre-twiddle (5,632 issues)
8    ZINV      128 inverse 16-point z transforms
9    EXBWD     2,048 words out and 2,048 in
10   REPACK    1,024 issues
11   YINV      32 inverse y transforms
12   XINV      32 inverse x transforms
13   UNLOAD    1,024 packed words to the potential stream
==== ========= ===========================================================

Load
----

Beat 2c of the charge stream carries z = 0 to 7 of column c = 32y + x, and beat 2c+1 carries z = 8 to
15. Each 64-bit lane of a beat is already a packed word. Lane l of beat 2c goes to partition l and lane l
of beat 2c+1 to partition l+4, both with index c, and the partition writes it to slot ``{0, c}``. Each
partition takes a word every second cycle, so the stream can deliver a beat a cycle without a stall.

x and y forward
---------------

Both are radix-2 decimation-in-frequency FFTs, run stage-major over all 32 transforms of the pass. For
stage s = 0 to 4, line y (or x) = 0 to 31 and butterfly b = 0 to 15::

    h = 16 >> s,  j = b mod h,  g = b div h
    i0 = 2hg + j,  i1 = i0 + h
    x pass: slots {0, y, i0} and {0, y, i1}      y pass: slots {0, i0, x} and {0, i1, x}
    c = +1, sh1 = 1, w = ROM[2 (j << s)], sh2 = 14, out0 -> i0, out1 -> i1

Each output lands in the slot that fed it. The outputs end in bit-reversed order along each axis, which
is the ``pos`` layout above.

Split
-----

The packed spectrum W = A + jB mixes the spectra of the two real slices. Since both are Hermitian, they
separate through the mirrored point -k::

    A(k) = (W(k) + conj W(-k)) / 2
    B(k) = (W(k) - conj W(-k)) / (2j)

The split walks P = 0 to 1023 and finds the partner P' = pos(-k mod 32). Of the 1,024 points, 1,020
form 510 pairs and 4 pair with themselves (kx and ky each 0 or 16).

* P < P': two issues, (A = W[P], B = W[P']) writing ``{0, P}`` and ``{1, P}``, then
  (A = W[P'], B = W[P]) writing ``{0, P'}`` and ``{1, P'}``.
* P = P': one issue with a single read, A = B = W[P].
* P > P': nothing, since the partner's visit did it.

All issues use ``conj_b = 1``, ``c = +1``, ``sh1 = 1`` and ``sh2 = 14``. out0 is A(k), which goes to
``{0, P}``. out1 is the difference times w, where w = -j for cosine walls, giving B(k) in ``{1, P}``.
For sine walls w = +j, and ``{1, P}`` receives -B(k) (see sine walls below). A self-paired point gets
A = Re W and B = Im W from its one read. The second issue of a pair reads both slots again before the
first issue's writes land, because the pipeline is more than two cycles deep.

After the split all 2,048 slots are full. Slot ``{0, pos}`` holds the spectrum of slice 2p and
``{1, pos}`` that of slice 2p+1.

Exchange
--------

Pencil k belongs to partition ``pos[9:7]``, and ``r = pos[6:0]`` is its pencil number there. The
exchange moves the word in slot a of partition p to partition ``a[9:7]``, into the slot ``a`` with bits
9:7 replaced by p. After the forward exchange partition q therefore holds its 128 pencils at::

    zaddr(r, z) = {z[0], z[3:1], r}

The backward exchange applies the same rule and returns each word to its original slot.

The exchange is in place. Each partition reads one slot a cycle, sends the word, and writes the word
arriving six cycles later (L = 6) into the slot it read itself. The read order for local cycle
t = 0 to 2047 is ``pse_pkg::exchange_addr(t, part_id)``::

    round = t[10:8],  i = t[7:0]
    D = (round ^ (round >> 1)) ^ part_id         destination, Gray order of rounds
    a[10] = i[7],  a[9:7] = D,  a[6:3] = i[6:3]
    m = {i[2], i[1], i[1] ^ i[0]}
    a[2:0] chosen so that bank(a) = m ^ H(D << 7)

Because the destination is the round XOR part_id, the eight partitions send to eight different
destinations in each cycle. All partitions read the same local slot pattern, so the word landing in a
partition at t + 6 left its sender at t from the slot that differs from the receiver's read only in
bits 9:7.

The path from read to write is six register stages: the bank read, the logic channel's read-data
register, the partition's outbound register, the crossbar source register, the crossbar destination
register after the 9:1 select, and the partition's inbound register. The requirement allows seven.
Note that one more stage would also need a new bank order, because no mix of i[2:0] keeps the read
and the landing write apart at both L = 6 and L = 7.

z forward
---------

The cosine transform of each pencil runs as a 16-point FFT on the mirror-reordered pencil. Logical
sample m sits at plane::

    z(m) = 2m           for m < 8
    z(m) = 31 - 2m      for m >= 8

so the even planes come first and the odd planes follow in reverse. For stage s = 0 to 3, pencil r and
butterfly b = 0 to 7, with h = 8 >> s and j, g, m0, m1 formed as in x, the issue reads
``zaddr(r, z(m0))`` and ``zaddr(r, z(m1))`` with ``c = +1``, ``sh1 = 1``, ``w = ROM[4 (j << s)]``
and ``sh2 = 14``. Bin V(k) of the FFT ends at logical position m = bitrev4(k).

z multiply
----------

Let w_k = ROM[k] = exp(-j pi k / 32). For complex pencil data, the cosine-transform bins follow from
V(k) and V(16-k) together::

    X(k)    = (w_k V(k) + conj(w_k) V(16-k)) / 2
    X(16-k) = j (w_k V(k) - conj(w_k) V(16-k)) / 2

The phase multiplies each bin by its Green's factor G(k) and rebuilds the input of the inverse FFT. It
runs in three sub-passes over all 128 pencils, each a list of issues with ``c``, ``sh1`` and ``w`` as
shown. The result always leaves through out1 and goes to the slot of its bin. For k = 1 to 7:

====== ============= ====================== ===== ===== ========================= =========================
pass   issue         reads (A, B)           c     sh1   w                         result
====== ============= ====================== ===== ===== ========================= =========================
A      P(k)          V(k), none             0     0     ROM[k]                    w_k V(k)
A      Q(k)          V(16-k), none          0     0     conj ROM[k]               conj(w_k) V(16-k)
B      Y(k)          P(k), Q(k)             -1    1     G(k)                      G(k) X(k)
B      Y(16-k)       P(k), Q(k)             +1    1     j G(16-k)                 G(16-k) X(16-k)
C      V'(k)         Y(k), Y(16-k)          +j    0     conj ROM[k]               conj(w_k) (Y(k) - j Y(16-k))
C      V'(16-k)      Y(k), Y(16-k)          -j    0     ROM[k]                    w_k (Y(k) + j Y(16-k))
====== ============= ====================== ===== ===== ========================= =========================

Bins 0 and 8 need one Green's product each in sub-pass A (``c = 0``, ``sh1 = 0``, ``w = G(k)``,
``sh2 = 11``). For k = 0 the twiddle is 1. For k = 8 the post-twiddle gives X(8) = V(8)/sqrt(2) and the
pre-twiddle multiplies by sqrt(2) again, so the two cancel. A pencil's order in sub-pass A is bin 0,
bin 8, then P(1), Q(1), P(2), Q(2) up to Q(7), 16 issues. Sub-passes B and C have 14 issues a pencil.
The two issues of a pair in B and C read the same two slots, and the first one's write lands after the
second one's reads.

The factor of pencil r, bin k is lane k[2:0] (bits 16 lane + 15 : 16 lane) of Green word ``{r, k[3]}``
in the active bank.

z inverse, backward exchange, re-pack
-------------------------------------

The z inverse is the same DIF FFT with conjugate twiddles and ``sh1 = 0``. Inverse index k sits at
``zaddr(r, z(bitrev4(k)))``, so the outputs come out in natural order of m and, through the mirror, in
natural order of z.

After the backward exchange, the re-pack forms W = A + jB again with one issue per point P: A from
``{0, P}``, B from ``{1, P}``, ``c = +j`` for cosine walls (``-j`` for sine), ``sh1 = 0``, and out0
written to ``{0, P}``.

y and x inverse
---------------

Both are DIF FFTs with conjugate twiddles and ``sh1 = 0``. Logical index i of a transform sits at
physical position bitrev5(i), so stage s pairs i0 and i1 as in the forward pass and addresses them at
bitrev5(i0) and bitrev5(i1), with ``w = conj ROM[2 (j << s)]``. The x inverse leaves slice 2p in the real
part and slice 2p+1 in the imaginary part of each word, which is the unload word.

Unload
------

The partitions read slot ``{0, c}`` for c = 0 to 1023 in lockstep and send the word to the potential
port (crossbar destination 8) with index c. A read happens only in a cycle where ``seq_hold`` is low.
All eight words of one read arrive together. Lanes from partitions 0 to 3 form beat 2c and those from
partitions 4 to 7 beat 2c+1.

The potential port keeps six slots of eight words, and pot_valid and pot_data come from one output
register stage behind them. pot_ready has a register of its own, and the FIFO's read pointers, its fill
count and the credit return follow that register, one cycle after the edge. Only the output stage sees
pot_ready directly, as the last select in front of each flop: it holds its beat while pot_valid is high
and pot_ready low, and otherwise loads the next beat. The next beat is prepared from registers in the
cycle before, and when the slots are empty it is taken from the arriving words. The ready register and
the output stage are thus the only registers on the port's paths, so the 375 ps outside are left to the
wire and nothing sits between the output stage and the pins.

Sine walls
----------

The sine transform of a pencil x(z) equals the cosine transform of (-1)^z x(z) with the bins reversed,
so cosine bin k holds sine index 15 - k. The engine therefore runs the same cosine transform for both
walls and changes only signs and tables:

* The split uses w = +j, which negates B(k), the spectrum of the odd slice. This is the (-1)^z
  alternation, since the odd planes are the imaginary halves.
* EIG_Z holds the eigenvalue of each reversed bin, 2 + 2 cos(pi k / 16), in place of the cosine walls'
  2 - 2 cos(pi k / 16).
* The re-pack uses c = -j, forming A - jB, which undoes the alternation on the way back.

The wall type of a solve is the wall type of its active Green's set, so the signs and the factors always
agree.


Bank hash
=========

Slot address a[10:0] maps to bank b[2:0] and row a[10:3] through an XOR-linear hash, in which each
address bit adds a fixed 3-bit vector::

    b0 = a0 ^ a8
    b1 = a1 ^ a4 ^ a5 ^ a7 ^ a10
    b2 = a2 ^ a3 ^ a6 ^ a9

Bits 2:0 add the unit vectors, so they select the bank and the row is simply a[10:3]. The RTL takes the
hash only from ``pse_pkg::bank_of`` and ``row_of``. We chose the vectors so that:

* each bit has a nonzero vector, so two addresses that differ in one bit are in different banks. This
  covers the butterflies of the x and y passes and of z stages 1 to 3. The model checks that the two
  operands of each issue outside the split lie in different banks, z stage 0 included.
* no split pair shares a bank, so the split does not use its two-cycle read (the RTL keeps it for
  safety).
* the exchange read at t and the write of the word read at t - 6 are in different banks. Within a round
  the read bank is m(i) XOR a constant, and m(i) differs from m(i - 6). At a round boundary the
  constant changes by the vector of the one destination bit that the Gray order flips, which is a
  single bit. Across a boundary m(i) and m(i - 6) differ by 3 or 7, which no such vector cancels. The
  plain count i[2:0] would differ by 2 there and meet the vector of bit 7. The model checks every
  cycle.
* conflicts are the same for all eight values of part_id. The local phases run identical address
  sequences, and in the exchange the addresses of two partitions differ only in bits 9:7, which moves
  all banks of one partition by the same constant.

The last point is what keeps the partitions in lockstep. A stall in one partition alone would let two
words meet at one destination of the crossbar.


Partition pipeline and conflict buffer
======================================

An issue passes these stages:

====== ==========================================================================
stage  work
====== ==========================================================================
I      issue registers from the address generator
R      SRAM address cycle, bypass hit decided and registered
D1     SRAM data, 4:1 bank select and register in each logic channel, bypass delayed
D2     2:1 channel select, bypass select, B-from-A select, operand registers
A      pre-add, halving, saturation, coefficient select and its Booth digits
M1-M3  complex multiplier
N      product rounding and saturation
W      write request: into a free bank or into the conflict buffer
====== ==========================================================================

An issue taken in cycle I reads in I + 1 and presents its writes in I + 9. The SRAM pins face the
logic channels, so banks 0 to 3 deliver their data into channel 1 and banks 4 to 7 into channel 2.
Each channel selects among its own four banks for each read port and registers the word in D1, so the
wire across the middle SRAM columns starts at a register. The selects are one-hot and a port that did
not read gives zero, so D2 takes the OR of the two channel words in place of a select by the delayed
bank bit. Every field that travels with an issue (valid, the A-read flag that holds operand A through a
split read, b_from_a, the write slots and the coefficient selects) is registered in D1 and again in D2.
The Green's factor arrives in D1 and waits one cycle as well.

The issue unit does not need to wait at stage or sub-pass boundaries, because the model finds at least
504 issues between a slot's write and its next read in each local phase, far above the nine cycles from
issue to write. A phase ends only when the pipeline and the conflict buffer are empty. The pass control
counts BUTTERFLY_LATENCY + 4 cycles after each issue, so the phase ends in the cycle after the last
write, once held_empty has seen it.

The eight grid banks are single-port, and each cycle takes two reads and up to two writes. The bank
array gives priority in this order:

1. the reads of the current issue
2. new writes to banks that are not being read (a new write whose address is already held replaces
   that entry in the buffer instead)
3. up to two drains of held entries to banks that are neither read nor written

A write that finds its bank busy goes into the conflict buffer. A read whose address matches a held
entry takes the entry's data (bypass). The hit and the entry's data are taken in the address cycle,
registered, and delayed once more in D1 to meet the channel words in D2.

Both sources of a read are therefore fixed in R. The SRAM output is sampled in D1, the cycle after
its address, and the bypass copies the entry as it stands at the start of R. A write, a replacement
or a drain of the read slot in D1 or D2 changes neither, so the extra stage opens no new hazard. In R
itself the read takes its bank first, a write to the read slot in that cycle goes to the buffer, and a
replaced entry still gives its old data, so the read sees the word from before R. A write that feeds
the read comes from an issue at least 504 issues earlier and has landed long before. The second issue
of a split or z multiply pair reads the pair's slots one cycle after the first issue, well before the
first issue's writes at I + 9, and it needs the old words.

The buffer has CONFLICT_DEPTH entries. The plan asked for 16 and accepts 8 to 32; we harden the
partition at 8, the depth that brings its first synthesis nearest the planned 26,000 cells (31,884
cells at 8 against 34,821 at 16). The issue unit decides in cycle I
from the count at the start of that cycle, and the reads of cycle I and of the issue's read cycle can
each add two entries before the next decision sees them. It therefore stops issuing while the count is
above CONFLICT_DEPTH - 4 (above 4 at depth 8). New entries are made only in cycles with a read, so the
argument depends on the distance from the decision to the read alone, which the data stages do not
change. The buffer stages its two drains one cycle ahead to meet timing. At depth 8 the issue unit
stalls 663 cycles a solve (252 in x forward, 119 in y forward, 192 in z forward, 100 in x inverse), and
at depth 16 106 (98 in x forward, 8 in z forward). Which writes meet a read depends on the write latency, and the write at
I + 9 meets more of them in x forward than the write at I + 8 did.

No legal solve at depth 8 reaches the bypass. Only compute phases make entries (the load has no
reads, the unload no writes, and the exchange order keeps its read and its landing write in different
banks), every phase starts with the buffer empty, and a compute phase's requests depend on nothing
outside the partition, so the buffer does the same in every partition and every solve. A read takes
the bypass only if its slot's last write is still held, and at depth 8 the longest hold (28 cycles, in
x forward) is far below the shortest distance from a write to the next read of its slot (496 cycles).
The bypass is therefore tested by the bank array's own testbench, which reaches it about 4,000 times
at each of depths 8, 16 and 32, and not by the top-level testbench.


Cycle budget
============

The table gives the model's estimate of each phase at CONFLICT_DEPTH 8, the hardened depth, with
cosine walls (sine walls give the same total). The model follows the conflict buffer and the issue
decision cycle by cycle, with the two drains staged a cycle ahead. The conflicts column counts the
writes that went to the buffer and the stalls column the cycles in which the issue unit waited for it.
The testbench measures the real figure, ``FIGURE solve_cycles`` of its workload run, as the
difference between the cycle of the first charge beat and that of the last potential beat. SOLVE_CYCLES
counts both of those cycles, so it reads one more.

=================== ======== ========== ======= ====================================
phase               cycles   conflicts  stalls  basis
=================== ======== ========== ======= ====================================
load                2,056                       2,048 beats and the pipeline
x forward           2,820    1,126      252     2,560 issues, pipeline end
y forward           2,687    758        119     2,560 issues
split               1,032    590                1,024 issues
forward exchange    2,055                       2,048 words and L = 6
z forward           4,296    898        192     4,096 issues
z multiply          5,640    1,224              5,632 issues
z inverse           4,104    1,088              4,096 issues
backward exchange   2,055                       2,048 words
re-pack             1,032    96                 1,024 issues
y inverse           2,568    680                2,560 issues
x inverse           2,668    376        100     2,560 issues
unload              2,056                       2,048 beats at one a cycle
**total**           35,069              663
=================== ======== ========== ======= ====================================

The testbench measures 35,136 cycles. The model leaves out the six cycles from each phase's end to the
next phase's first read (nine compute phases and two exchanges), one more flight cycle in each
exchange, two fewer in the load and one more in the unload, which make up the 67 between them. At depth
16 the model gives 34,512 cycles (106 of them stalls). The model test holds the estimate at depth 8 to
within 100 cycles of the measured figure.

The model counts the unload at one beat a cycle. The credit loop of the RTL takes about eleven cycles
from a read strobe to the returned credit (two of them the partition's read-data stages, one the
registered pot_ready), so the port holds twelve credits in six slots and sustains one beat a cycle
while pot_ready stays high. In the 16 cycles after pot_ready was low, pot_valid can fall between
beats while the credits come back. With the eight credits of the earlier four-slot port the unload took about
2,820 cycles. The testbench measures 35,136 cycles a solve at depth 8, the hardened depth, which leaves
4,864 cycles (12%) below the limit.

Known weaknesses
----------------

* The model's estimate does not count the phase changes through the sequencer and the stream ports'
  edges, 67 cycles of the measured solve (see Cycle budget).
* The drain takes the lowest and highest held entries in turn, so an entry in the middle can wait while
  the ends refill, and holding time has no bound. At depth 32 an entry was held 882 cycles in x forward
  and each partition took 11 bypass reads a solve, with correct potentials. The hardened depth 8 and
  depth 16 never hold an entry long enough to meet a read. The model drains as the RTL does and shows
  the same 11 bypass reads at depth 32 and none at depths 8 and 16.


Accuracy
========

The model's potentials are compared with the double-precision solution of the same equations (exact
1/lambda factors, the k = 0 cosine factor 0). The error is the largest difference as a share of the
largest potential.

=============== ====== ===================================== =======
case            walls  charges                               error
=============== ====== ===================================== =======
cos_random      cosine uniform in [-2^22, 2^22]              0.059%
sin_random      sine   uniform in [-2^22, 2^22]              0.053%
cos_nonneutral  cosine uniform in [0, 2^22], net charge      0.055%
sin_impulses    sine   one charge per plane, corners         0.049%
cos_impulses    cosine the same impulses                     0.058%
cos_corners     cosine spectrum only at kx, ky in {0, 16}    0.058%
=============== ====== ===================================== =======

The model's tests hold each case to 0.1%. The testbench compares each potential word with the model
bit for bit.


Green's factors and sets
========================

Each partition holds 2,048 factors, eight to a 128-bit word, so one 256x128 bank holds a full set. The
second bank is the shadow for a refill, and solves go on while it fills.

Refill
------

A refill computes S = X[kx] + Y[ky] + Z[kz] and its factor for one k-point a cycle. It walks
pos = 0 to 1023 with kz = 0 to 15 inside, with (kx, ky) from pos, so it takes 16,384 cycles plus the
12-cycle reciprocal pipeline and the partitions' write. Each factor goes only to partition pos[9:7],
with ``green_index = {pos[6:0], kz}`` and the target bank on ``green_bank``. The partition stages eight
factors (kz 0 to 7 or 8 to 15) and writes the word to address ``{r, kz[3]}`` when the eighth arrives.

WALL is taken at the start of a refill, and the eigenvalue tables are read while it runs.

Set rules
---------

The sequencer keeps ``valid`` and ``wall`` for each bank, the active bank, a pending-swap flag and a
refilling flag.

* Refill start (CTRL bit 1): the target is the bank that is not active. Its valid flag and the pending
  swap are cleared, refilling is set and the refill's wall type is WALL. Clearing the flags at the start
  keeps a solve from swapping in a set that a second or aborted refill has half overwritten.
* Refill complete, after the last factor is written in all eight partitions: the target becomes valid
  with the refill's wall type, pending swap is set and refilling cleared.
* Abort, on any EIG_X, EIG_Y, EIG_Z or WALL write while refilling: refilling is cleared and the target
  stays invalid. A refill start while refilling restarts the refill. An abort or restart in the cycle of
  completion wins, so the set is not marked complete.
* Solve start: if pending swap is set, the active bank flips and pending swap clears. If the active set
  is then not valid, the start is refused. Otherwise the solve runs with the active set's wall type.
  The swap happens only here, so a set cannot change under a running solve, and a refill writes only
  the bank that is not active.
* rst_n clears both valid flags, pending swap and refilling, and makes bank 0 active.

A refill (about 16,400 cycles) is shorter than a solve, so the host can run solves back to back with
alternating walls, refilling the next set during each solve.


Clocks, modes and resets
========================

========= ========= ================================== ==============================================
clock     port      period                             domain
========= ========= ================================== ==============================================
clk       clk       0.937 ns (1.067 GHz)               datapath, streams, crossbar, pass-through
reg_clk   reg_clk   4.0 ns (250 MHz), asynchronous     register port, reg_clk side
========= ========= ================================== ==============================================

The core clock is the fabric clock, one sixth of the 6.4 Gb/s memory pin rate (0.9375 ns), which the
0.937 ns period covers. Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks. Setup is
signed off at SS (0.63 V, 100 C) and hold at FF, with 5% OCV.

====== ============================= =====================================
mode   settings                      clocks
====== ============================= =====================================
func   scan_en = 0, test_mode = 0    clk 0.937 ns, reg_clk 4.0 ns
shift  scan_en = 1, test_mode = 1    clk and reg_clk 10 ns (100 MHz)
====== ============================= =====================================

test_mode forces all clock gates open. The partition has four scan chains and the top sixteen, each
inside one clock domain. The top's RTL strings each of its 15 chains of clk through two or three of
the partitions' chains, and the top's own flops are stitched after placement from the last
partition's scan_out, so the RTL and the layout agree at every partition pin.

Resets
------

rst_n resets the clk domain and reg_rst_n the reg_clk domain. Each passes a two-flop synchronizer in its
domain for both its assertion and its release, and no flop in the design has an asynchronous reset.
A reset asserted asynchronously would reach the flops of one register in different cycles, so a
register write in flight could be torn. Both clocks must therefore run while their resets are asserted.
The top registers the synchronized core reset once more before it fans out, and each partition
registers it again at its input. Control registers have a synchronous reset and datapath registers
none. Clock gates force their enable on while the local reset is asserted, so the control bits behind a
gate see the reset.

The minimum lengths follow from what each reset must clear.

* reg_rst_n, 4 reg_clk cycles: one cycle to sample an assertion that can come at any time, two through
  the synchronizer, and one for the port's registers to take the reset. It must also last at least one
  reg_clk cycle plus eight clk cycles, since the reg side must stay in reset until the clk side's
  answer to an access passed on at the fall has come and gone through the acknowledge synchronizer.
  At the rated clocks the 4 reg_clk cycles are the longer figure.
* rst_n, 16 clk cycles: the reset path alone needs five (sampling, two synchronizer flops, the top's
  register and the partition's). The longer need is the register-port handshake. If the clk side has
  just acknowledged an access when its reset begins, it must stay in reset until the reg side has seen
  the acknowledge and dropped its request, or the access would be replayed after the reset. That takes
  up to three reg_clk cycles for the acknowledge to cross and be acted on (12 ns) and three clk cycles
  for the dropped request to cross back (2.8 ns), 14.8 ns in all, which is 15.8 clk cycles. At other
  clock ratios rst_n must therefore last at least 3 reg_clk cycles plus 3 clk cycles as well as 16 clk
  cycles.

Register-port crossing
----------------------

The register port crosses from reg_clk into clk with a four-phase handshake. Address, write data and
read data are held stable by the protocol and cross as qualified data.

The reg_clk side registers reg_req and runs three states:

* IDLE: when the registered request is high, reg_req is still high and the synchronized acknowledge
  is low, it captures reg_write, reg_addr and reg_wdata (registers without reset), raises its request
  level and goes to WAIT. The host may lower reg_req at reg_rst_n without an acknowledge and then drive
  the fields freely, so fields on the pins after reg_req has fallen are never taken.
* WAIT: when the synchronized acknowledge rises, it drops the request level, captures the read data,
  raises reg_ack and goes to HOLD.
* HOLD: when reg_req falls, it lowers reg_ack and returns to IDLE.

reg_rst_n clears only the request level, reg_ack and the state, so an access whose fields were captured
is not changed by it. The reg side drops its request as soon as the acknowledge arrives, and IDLE
also waits for the acknowledge to fall, so a late acknowledge cannot answer the next access.

The clk side synchronizes the request level. When it is high and no acknowledge is raised, the side
copies the held fields and makes the access once. The register file registers the decoded read address
in the cycle of the access and selects the read data from those registers in the next cycle, when the
port takes the data and raises its acknowledge level. It holds the level until the request falls.
While the clk domain is in reset its acknowledge is low, so nothing is acknowledged during rst_n.

The decoded read address is replicated so that no select register drives more than 16 loads. Each
eigenvalue table entry has its own select register, and each half of SOLVE_CYCLES and SOLVE_COUNT has
one. The two halves' registers are equal, so they carry the keep attribute to stay apart in synthesis.


Floorplan
=========

The die is 720 x 370 um. Partitions 0 to 3 form the north row and 4 to 7 the south row, both numbered
west to east. An east-west spine 80 um tall runs between the rows and holds all of the top's logic. The
north row is mirrored about x (MX), so the pin edge of each partition faces the spine.

::

    north row   | P0 (MX) | P1 (MX) | P2 (MX) | P3 (MX) |
    spine       pass_in, chg_* (west)  ...  crossbar, sequencer, tables  ...  pot_*, pass_out (east)
    south row   | P4      | P5      | P6      | P7      |
                 register port, test pins and clk on the south edge

The outline adds up as follows:

* width: 4 x 170 um of partitions, three 10 um channels and two 5 um edge margins give 720 um
* height: 2 x 140 um of partitions, the 80 um spine and two 5 um margins give 370 um
* the aspect ratio is 1.95, and the plain channels of 10 um are within the 12 um limit

Partition
---------

The partition is 170 x 140 um with its pins on the north edge (facing the spine). Its ten SRAMs stand in
four columns from the south edge, with their pins toward two logic channels::

    north edge: pins, exchange and sequencer registers
    | Green0 + grid0 (MY) | logic 1 | grid1-3 (R0) | grid4-6 (MY) | logic 2 | Green1 + grid7 (R0) |

Logic channel 1 holds the butterfly and multiplier, logic channel 2 the conflict buffer, the exchange
path and the Green store's logic. The north band ties them to the pins.

* Area: the eight fakeram_256x64 (16.72 x 42.0 um) and two fakeram_256x128 (16.72 x 84.0 um) take
  8 x 702 + 2 x 1,404 = 8,427 um2, 35% of the 23,800 um2 outline. At the planned 52% utilization,
  12,376 um2 is filled, which leaves 3,950 um2 for the 26,000 cells (0.15 um2 a cell).
* Width: four columns of 16.72 um and two 45 um channels take 157 um, leaving 13 um for halos and edges.
* Height: each column is 126 um of macros (84 + 42 or 3 x 42), leaving a 14 um north band.
* Pins: the partition has 209 signal pins, which fit easily on its 170 um north edge.
* Crossing wires: about 650 wires run east-west between the two logic channels over the middle columns
  on M6, which the macros leave free. The 126 um of column height gives 1,970 M6 tracks at the 64 nm
  pitch, of which about 1,270 remain beside the M6 power straps. M5 is vertical and carries the
  north-south runs.

Every north pin stands over a column, and its port register in the strip between that column's top
and the edge: control, test and refill pins over the west column, clk between the middle columns,
the inbound exchange pins over the middle east column and the outbound ones over the east column.
Stacked SRAMs stand two rows apart, so that no wire to an SRAM's lowest pin runs beside its
neighbour's obstruction. In the two middle columns the lowest SRAM is followed by a 6.48 um corridor
instead, where every routing layer crosses between the channels. Without it the traffic between the
channels went round the columns' north ends, and global routing overflowed at their corners and
detoured the clock wires there. The middle columns then end 8.7 um below the core's north edge, which leaves
room for the inbound exchange registers above them.

The clock tree starts at the clk pin between the middle columns. Its targets at SS are an insertion
delay of at most 350 ps at the registers (the top's budgets and OCV count from it), a skew of at
most 40 ps among the port registers (the limit is 46.9 ps) and a clock slew of at most 60 ps at TT.
The tree of the fifth pass's placement reached the registers at 305 to 425 ps (mean 336 ps) at the
tree stage, so the maximum does not meet the insertion target yet.

The arrangement may change where placement shows a better one, and the run record says why.

Spine and pins
--------------

At its centre the spine carries the eight crossbar source buses (64 data bits, 11 index bits and a 9-bit
one-hot target each, 672 wires), the 512-bit pass-through and the four charge lanes with their
control (269 wires), about 1,450 horizontal wires in all. The 80 um band offers 2,220 M2, 1,670 M4 and
1,250 M6 tracks. We count about 3,500 of these usable next to the spine's cells, so the spine is
about 40% full. Its cells (the top's 18,000, about 2,700 um2) take a small share of its 57,600 um2,
since the spine is sized by its wires.

The west edge carries chg_valid, chg_ready, chg_data and pass_in (770 pins) and the east edge pot_valid,
pot_ready, pot_data and pass_out (770 pins), all inside the spine band. On M4 with a pin on every
second 48 nm track, 770 pins take 74 um of the 80 um band. pass_in and pass_out stand in the same order
on both edges. The register port, the test pins, clk and rst_n are on the south edge, at the feet of
the channels between the south partitions: the resets and the register port west of the middle
channel, clk in it and the test pins east of it. Their wires climb the channels to the spine, and
rows along the south margin at those feet hold their port buffers.

The pass-through's first flop stage sits about 150 um from the west edge and its second about 150 um
from the east edge. Each outer segment then has 937 - 470 = 467 ps for 150 um of wire beside the 470 ps
outside budget, and the middle segment has a whole cycle for 420 um.

The core clock enters at the centre of the south edge and climbs the centre channel to the spine, where
a trunk along the spine feeds the eight partition clock pins and the top's registers.

Boundary budgets
----------------

========================= ================= ===================
interface                 outside the block inside the block
========================= ================= ===================
charge, potential streams 375 ps            562 ps
pass-through              470 ps            467 ps
register port             1.8 ns (45%)      2.2 ns
========================= ================= ===================

Each partition port is registered on the partition's side, so a boundary path runs from one register
to one register. The partition's constraints give each of its inputs and outputs 60% of the period
outside (562 ps), and the flat timing of the top with all eight partitions checks the joined paths.

Layers
------

Partitions route on M1 to M6 and the top up to M7. M8 and M9 carry only the top's power.


Power grid and IR drop
======================

The partition's grid uses M1 and M2 rails and M5 and M6 straps, and reaches each SRAM's M4 supply pins
from M5. Its supply pins are its M6 straps. The top's grid is M8 and M9 over the whole die, joined to
the partitions' M6 pins through M7 and to the top's own rails. The top is fed from a flip-chip bump
array with each rail's bumps on a 40 um pitch, VDD and VSS interleaved, and its power sources are the
strap points under each 16 um bump pad.

The static drop limit of 2.5% per rail is shared between the levels, since their drops add:

* partition 0.6%
* top 1.9%, from the bumps to the partition pins and the top's own cells

The top takes the larger share because almost all of its current is drawn over the partitions. Our
power estimate is 55 mW a partition (44 mW of it in SRAM, 8 x 4 mW + 2 x 6 mW) and about 450 mW for
the engine. That is 2.3 W/mm2 over a partition (55 mW over 0.0238 mm2) and 1.7 W/mm2 over the die.
At that density a 50 um bump pitch would use the whole 1.9% at the top. The drop of a mesh between
bumps grows with the square of the pitch, so 40 um brings it to about 0.64 x 1.9% = 1.2%. The
partition's IR analysis counts 4 mW for each 256x64 SRAM and 6 mW for each 256x128 SRAM, and the top
counts each partition at the power of the partition's run. These figures are estimates until the
workload's power is measured.


Threshold voltages and ECO readiness
====================================

Flops and clock buffers are LVT. SLVT is left to timing repair and must stay at or below 25% of the
cells. The later kit update lands on the butterfly multiplier twice: it bans all SLVT flops and the x1
SLVT buffers and inverters, and it raises M2 to M5 capacitance by 8%. The plan kept a 40 ps reserve of
placed setup slack on the multiplier and spare cells at each level for it, and neither is in the
design. No level carries spare cells, and the multiplier's worst placed setup slack is +3.7 ps at SS
(the partition's placed database built at commit 5482093, the design's worst being +0.8 ps). The ECO
closes the multiplier by sizing and Vt swaps instead.

The ECO works on each level's frozen routed database. It swaps banned cells in place for their LVT
twins, then sizes and buffers for the added capacitance, with the unchanged cells locked so that at
least 90% of the frozen instances stay where they are. The frozen RTL and scripts stay as they are.

The SRAM macros have a typical view only (218 ps clock to output). Sign-off derates them by 10%, and
each figure on a path through them is an estimate. The derate scales the macros' delay arcs only. Their
setup and hold checks stay at the typical library's flat 50 ps at every corner.
