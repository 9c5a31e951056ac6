Polar decoder
-------------

The unit ``polar_decoder`` decodes the UCI polar code of TS 38.212 with a CRC-aided
successive-cancellation list decoder of list size 8, for mother code lengths N from 32 to
1024. It takes a decode job from the soft path, reads the N mother-code LLRs of the job's
soft-bit slot, and returns one result with the payload, a CRC flag and the path metric of
the chosen path.

The submodules are ``polar_control`` (sequencer), ``polar_path`` (one list path, eight
instances), ``polar_lane`` (one f or g node), ``polar_sorter`` (path selection),
``polar_construct`` (bit types) and the two generated tables ``polar_sequence_rom`` and
``polar_rank_rom``. The eight path memories ``u_path0`` to ``u_path7`` are instances of
``sram_128x64`` in ``polar_decoder`` itself. The reference model is
``model/eridanus_model/polar.py``, and ``model/gen_polar_rom.py`` writes the two tables.

Code construction
~~~~~~~~~~~~~~~~~

The job gives A (12 to 64), E and log2 N. The decoder takes N from the job as it stands and
derives the rest as TS 38.212 does:

* K = A + L, with the CRC of clause 6.3.1.2.1: L = 6 (g(D) = D^6 + D^5 + 1) for A up to
  19, else L = 11 (g(D) = D^11 + D^10 + D^9 + D^5 + 1). The CRC register starts at zero.
* Parity-check bits of clause 6.3.1.3.1: n_PC = 3 for A up to 19, and n_PC^wm = 1 when
  E - K + 3 > 192. There is no input interleaving.
* Rate matching of clause 5.4.1.1 removes bit indices from the candidates when E < N.
  Puncturing (16K <= 7E) removes J(n) for n < N - E, and also every index below
  ceil(3N/4 - E/2) when E >= 3N/4, or below ceil(9N/16 - E/4) otherwise. Shortening removes
  J(n) for n >= E.
* The K + n_PC most reliable remaining indices of the sequence of clause 5.3.1.2 carry
  information and parity-check bits. The parity-check bits sit on the n_PC - n_PC^wm least
  reliable of them and, when n_PC^wm = 1, on the index of minimum row weight among the K
  most reliable (the most reliable one on a tie).

In hardware, ``polar_construct`` walks the sequence table from the highest position that
holds an index below N, one position a cycle, and stops at the (K + n_PC)-th usable index.
That position is the threshold. The walk runs beside the first descent of the tree and
takes up to 770 cycles (N = 256 with heavy shortening). During the leaves, the rank table
gives each bit index its position in the sequence. An index is an information bit when its
position is at or above the threshold, rate matching does not remove it and it is not a
parity-check position. A job whose walk ends before K + n_PC usable indices are found is
rejected (see below).

Arithmetic
~~~~~~~~~~

Every LLR inside the decoder is a sign and a 6-bit magnitude, positive for bit 0. The 8-bit
channel LLRs of the slot are clipped to +-63 as they are read. The f and g nodes are:

* ``f(a, b) = sign(a) sign(b) min(|a|, |b|)``
* ``g(a, b, u) = b + a`` for u = 0 and ``b - a`` for u = 1, saturated to +-63

A leaf LLR is negative when its sign is set and its magnitude is not zero, and its hard
decision is then 1. A path metric is a 16-bit unsigned number that saturates at 65535 and
grows by the magnitude of the leaf LLR whenever the path takes the other bit than the hard
decision. Frozen bits are 0, and a parity-check bit is bit 0 of the path's 5-bit cyclic
shift register of clause 5.3.1.2, which rotates at every bit index and takes in each
information bit. The CRC register of each path takes in the K information bits in order,
payload first. These rules give the model's results bit for bit.

Path selection
~~~~~~~~~~~~~~

At an information bit each valid path offers two candidates, its hard decision at the same
metric and the other bit at the increased metric. Candidates are ordered by metric, then by
slot, then hard decision first, and the first eight survive. Survivors keep their parent's
slot. Where both children of a slot survive, the slot keeps bit 0, and the bit-1 children
take the free slots, the lowest such parent the lowest free slot. The decoder starts with
slot 0 alone valid.

After the last bit index, the result comes from the valid path with the lowest
{CRC failed, metric}, the lower slot on a tie. ``crc_ok`` is 1 when that path passes the
CRC, and ``metric`` is its path metric.

Memory layout
~~~~~~~~~~~~~

Each path memory holds, for the path that owns its slot, the LLR array of every stage s from
3 to log2 N - 1 (2^s LLRs) and the path's payload word. Stage s lies at words 2^(s-3) to
2^(s-2) - 1, so stage 9 fills words 64 to 127 and stage 3 is word 1. The three smallest
stages never reach the memory, because the leaf logic derives them from the stage 3 word.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - payload bits a_0 to a_63 of the path
   * - 1
     - stage 3 (8 LLRs)
   * - 2 to 3
     - stage 4
   * - 2^(s-3) to 2^(s-2) - 1
     - stage s, up to stage 9 at 64 to 127

A word holds four pairs, field t (bits 8t + 7 to 8t) and field t + 4. Word w of a stage of
S LLRs holds LLRs 4w + t in field t and 4w + t + S/2 in field t + 4, which are the two inputs
of one f or g node. A field is {partial sum, sign, 6-bit magnitude}. The partial sum bit of
an LLR of stage s is the partial sum of the left sibling of the node that stage s feeds, so
a g step writes the sums it uses beside the LLRs it produces.

Paths are copied lazily. Each path keeps a 3-bit pointer for each stage and for the payload
word, naming the memory that holds them. A path always writes its own memory and points that
stage at itself. A new path copies its parent's pointers and nothing else. All paths step
through the tree together, so a stage is rewritten only in the step that recomputes it, and
every read of another path's memory happens before that memory is written again.

Schedule
~~~~~~~~

The decoder walks the tree in blocks of eight bit indices. Before block b it computes the
stage 3 word of the block: for b = 0 the f steps from the channel down to stage 3, for
b > 0 one g step at stage k = 3 + (trailing zeros of b), then f steps down to stage 3. A
step produces its output words one after another. Each output word takes a read of its low
half, a read of its high half and a write, and a g step at stage k >= 5 adds one read of a
lower stage's partial sums for each stage j from 4 to k - 1 that contributes to the word.
The top stage reads the channel instead: four soft-bit words (c, c + N/16, c + N/32 and
c + 3N/32) give output words 2c and 2c + 1.

Read data pass the registers beside the macros, a crossbar that gives each path the memory
of its pointer, and four f or g lanes per path, which fill the low or high half of the
path's write register. The path memories take one operation a cycle. An operation reaches
the lanes three cycles after it leaves the sequencer, and the write of an output word
follows the read of the next word's high half.

The leaves of a block run in a three-cycle pipeline per path. The word lanes make stage 2
from the stage 3 word and keep it in the low half of the write register, lanes 0 and 1 make
stage 1 from it, and one more lane makes the leaf LLR. Stage 2 is made for bit indices 0 and
4 of a block and stage 1 for the even ones, and both again after every information bit,
because a copied path inherits neither. A frozen or parity-check bit needs no decision, so
the next bit index enters the pipeline in the next cycle, except where it needs the word
lanes that the previous one still uses. An information bit waits for its leaf LLR, then the
sorter takes one candidate a cycle, the free slots receive their copies over a shared state
bus, one a cycle, and every surviving path takes its bit. After each block with payload
bits, every path reads its payload word through its payload pointer, sets the block's
payload bits and writes the word to its own memory.

Cycle counts
~~~~~~~~~~~~

Cycles from the job transfer to the result, measured in the unit bench on random codes with
the soft-bit port ready 70% of the time and returning data 2 to 5 cycles after a request:

.. list-table::
   :header-rows: 1

   * - N
     - codes
     - fewest
     - mean
     - most
   * - 32
     - 60
     - 682
     - 752
     - 869
   * - 64
     - 60
     - 899
     - 1,268
     - 1,802
   * - 128
     - 60
     - 1,272
     - 1,952
     - 2,856
   * - 256
     - 60
     - 1,827
     - 2,250
     - 3,457
   * - 512
     - 40
     - 3,596
     - 4,131
     - 4,699
   * - 1024
     - 40
     - 7,778
     - 7,913
     - 8,019

At N = 1024 about 3,800 cycles go to the f and g steps (770 of them waiting for soft-bit
words), 1,000 to the leaves, 1,700 to the information bits and the rest to step tails,
stage 3 reloads and payload updates. For short codes the reliability walk sets the time. At
1474.56 MHz, 7,900 cycles are 5.4 us, so the unit decodes about 90 codes of N = 1024 in a
0.5 ms slot.

Ports and transfers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - rule
   * - ``job_valid``, ``job_ready``, ``job``
     - ``job_ready`` is high only while the unit is idle and out of reset. A job whose code
       is not 2, whose log2 N is outside 5 to 10, whose A is outside 12 to 64 or whose E
       is 0 is rejected.
   * - ``soft_rd_*``
     - four requests at a time, each held until ``soft_rd_ready``. Data must return in
       request order, one or more cycles after the request, and are taken without a
       ready.
   * - ``done``, ``done_slot``
     - one pulse per job, after the last soft-bit word of the job has returned, or with the
       rejection of a job
   * - ``result_valid``, ``result_ready``, ``result``
     - one result per job, held until taken. A rejected job gives ``crc_ok`` 0, metric
       65535 and payload 0. Payload bits A to 63 are 0.
   * - ``cfg``
     - not used

A new job is taken only when the result of the last one has been loaded into the result
register, and decoding can run while an earlier result waits for ``result_ready``.

The unit's status words are 0x1C and 0x1D and its error bits are 13 to 16 of the error word
(interface specification, Status words and Error word).

Clock gate and reset
~~~~~~~~~~~~~~~~~~~~

The unit runs on its own clock gate, which is open in reset, while a job, a returning
soft-bit word, a result or a pulse is pending, and while ``job_valid`` is high. A core reset
in the middle of a job drops the job without a result or a ``done`` pulse, and a job offered
in the first cycle after the reset is taken and decoded. The path memories keep their
contents through a reset. A new job overwrites every word that reaches its result, and the
result masks payload bits A to 63.

Implementation figures
~~~~~~~~~~~~~~~~~~~~~~

A trial synthesis of the unit alone at 678.2 ps (slow corner, all three threshold
voltages, registers kept, no layout) gives about 25,300 cells, of which 3,360 are
registers. The plan's estimate was 16,000. Each ASAP7 register needs an inverter on its
output, and the bulk is set by rules and by the list size:

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - eight paths: crossbar, write register, pointers, metric, leaf registers
     - 11,600
   * - 40 f or g lanes (32 word lanes, 8 leaf lanes)
     - 3,150
   * - registers beside the macros, channel buffer, state bus, result and status
     - 4,000
   * - the two reliability tables
     - 2,350
   * - sequencer, construction, sorter
     - 4,150

Before any repair the trial misses timing by up to 46 ps on a few paths: the two table
lookups, the sorter's insertion and some sequencer next-state logic with high fan-out.
These are recorded as open.

Verification
~~~~~~~~~~~~

* The model's information sets match py3gpp's ``generate_5g_ranking`` where rate matching
  removes nothing, its CRC matches py3gpp's ``nrCRCEncode``, shortened codeword bits are 0,
  noiseless codewords decode with metric 0, and 60 random codes at a signal-to-noise ratio
  of 1 dB per transmitted BPSK bit decode with at most one failure
  (``tests/unit/polar/test_polar_model.py``).
* The unit bench ``tests/unit/polar/polar_decoder_tb.sv`` drives the decoder through a
  soft-bit memory with random stalls and latencies and compares every result bit for bit
  with the model. It covers a rejected job, a job whose code cannot be built, a reset in the
  middle of a job followed by a job in the first cycle after the reset, N = 32 to 1024, E
  above and below N, puncturing, shortening, repetition, parity-check bits with and without
  the row-weight bit, and CRC failures. ``tests/unit/polar/run.sh`` builds it with the simulator's
  two-state build and generates new cases. It also passes in the simulator in four states and from random
  start states, and on the netlist of the trial synthesis.
* About 1,600 further model codewords passed bit for bit in scratch runs, among them every
  combination of A in {12, 13, 19, 20, 21, 40, 63, 64} with E at and around each N, jobs
  sent back to back while results waited, and a soft-bit port that was always ready.
