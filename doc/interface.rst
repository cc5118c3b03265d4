Bolsena-BSC interface
=====================

This document gives everything that is seen at the ports and registers of
the combiner (`bsc`) and of its chain partition (`bsc_chain`). The arithmetic
that the outputs must match bit for bit is in the specification, section
"Arithmetic".

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1,105.92 MHz (904.2 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 122.88 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``fft_valid``
     - in
     - 1
     - ``clk``
     - a subcarrier of all eight chains is offered
   * - ``fft_ready``
     - out
     - 1
     - ``clk``
     - the block accepts the offered subcarrier
   * - ``fft_data``
     - in
     - 192
     - ``clk``
     - chain c I at ``[24c+11:24c]``, Q at ``[24c+23:24c+12]``, two's complement
   * - ``fft_symbol``
     - in
     - 4
     - ``clk``
     - symbol tag
   * - ``fft_carrier``
     - in
     - 1
     - ``clk``
     - carrier tag
   * - ``layer_valid``
     - out
     - 1
     - ``clk``
     - a combined subcarrier is offered
   * - ``layer_ready``
     - in
     - 1
     - ``clk``
     - the equalizer accepts it
   * - ``layer_data``
     - out
     - 64
     - ``clk``
     - layer l I at ``[32l+15:32l]``, Q at ``[32l+31:32l+16]``
   * - ``layer_symbol``
     - out
     - 4
     - ``clk``
     - symbol tag of the subcarrier
   * - ``layer_carrier``
     - out
     - 1
     - ``clk``
     - carrier tag of the subcarrier
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register access request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - the access completes in this cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - scan test mode: reset synchronizers bypassed, SRAMs disabled
   * - ``scan_in``
     - in
     - 35
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 35
     - both
     - scan chain outputs

Scan chains 4c to 4c+3 belong to partition ``u_chain<c>`` (c = 0 to 7), chains
32 and 33 to the top's ``clk`` domain and chain 34 to its ``reg_clk`` domain.
The chains are stitched after placement. In the RTL every ``scan_out`` bit is
0 and ``scan_in`` is not read.

FFT interface
~~~~~~~~~~~~~

A transfer completes at a rising edge of ``clk`` where ``fft_valid`` and
``fft_ready`` are both 1. ``fft_ready`` comes from a register and depends only
on the free space of the output FIFO, the core reset and the resend after
it, never on ``fft_valid``. The FFT delivers
symbol s of both carriers completely, in any interleaving of the carriers,
before any subcarrier of symbol s+1, and each carrier carries exactly 4,096
subcarriers per symbol, in increasing bin order.

A new symbol begins at the first transfer whose ``fft_symbol`` differs from
the tag of the symbol before it (the symbol boundary). On each carrier,
subcarrier index k counts from 0 at the first transfer of that carrier with
the new tag. Pilots are the subcarriers with k a multiple of 8 (pilot index
n = k/8, 0 to 511). After a core reset the first transfer is no symbol
boundary. The first boundary is the first change of tag.

Equalizer interface
~~~~~~~~~~~~~~~~~~~

A transfer completes at a rising edge where ``layer_valid`` and
``layer_ready`` are both 1. Outputs appear in input order, with the tags of
their input. ``layer_ready`` may be low for any number of cycles; no data is
lost, because ``fft_ready`` falls while the FIFO could not take what is in
flight. Latency is counted from the edge that accepts a subcarrier at the FFT
port to the first edge at which ``layer_valid`` is 1 with its result: 13
cycles while the FIFO is empty, and never more than 15 with ``layer_ready``
held at 1.

Register interface
~~~~~~~~~~~~~~~~~~

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
and holds them until the cycle in which ``reg_ack`` is 1. The access completes
at the rising edge of ``reg_clk`` that ends that cycle; ``reg_ack`` is 1 for
exactly one cycle per access, and ``reg_rdata`` is valid in that cycle (0 for
a write). A new access may be presented in the next cycle. Reads of an
unlisted address return 0 and writes to it are ignored. An access can wait:
while a layer-weight commit is pending (weight writes and commits), while the
core takes a setting, and during the resend after a reset. A WEIGHT,
PILOT_MASK or OCCUPIED write, or a write to CONTROL with layer_commit set,
waits for a cycle that the solver leaves free on its bus, since the commit
goes to the partitions as the layer arm write. During a pass this can take up
to 576 ``clk`` cycles (one chain's 512 residual words and the next chain's 64
subband sums), so the resend after a register reset, whose 21 steps each wait
at most once, can take up to about 5.3 us. If a layer commit is still armed in
the core when the register reset comes, the resend's weight writes also wait
for the boundary that flips it. Other CONTROL writes, THRESHOLD and SPACING
writes do not use the bus and complete in about 6 ``reg_clk`` cycles.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock. While ``rst_n`` is low, or its synchronizer has
not yet released, ``fft_ready`` and ``layer_valid`` are 0. While
``reg_rst_n`` is low, or its synchronizer has not yet released, ``reg_ack`` is
0. The outputs are gated by the synchronizer's asynchronously asserted
output, so no handshake completes at the first edge after the reset pin
falls.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone
     - The core pipeline, FIFO, solver and partitions are cleared. Data in
       flight is lost. Register accesses go on: accesses to core settings
       complete in the register file alone, and STATUS.core_reset is set.
       When the core leaves reset, the register file loads the committed
       layer weights as the active set, writes the pending weights to the
       shadow set and sends every other core setting again. ``fft_ready``
       stays 0 until that resend is complete.
   * - ``reg_rst_n`` alone
     - The register file returns to its reset values, STATUS.settings_lost
       is set, and the core keeps running. After the release the register
       file sends the reset values to the core as pending settings and
       commits the layer weights, which take effect together at the next
       symbol boundary. Accesses wait until the reset values and the layer
       commit have been sent. The commit then waits for the next symbol
       boundary like any other.
   * - both
     - As ``rst_n`` alone, with the register file at its reset values.

The partial symbol after a core reset is combined as usual, with k counted
from the first transfer after the reset, but it captures no pilots and starts
no solver pass. After a core reset the first change of symbol tag
synchronizes both carriers, whether or not a carrier had a transfer in the
partial symbol, so the next symbol captures pilots on both.

The minimum low time of ``rst_n`` is 8 cycles of ``clk`` and of
``reg_rst_n`` 4 cycles of ``reg_clk``. The specification derives them.

Registers
---------

Word addresses on ``reg_addr``. Core settings are copied to the core; the
register file is their master copy and returns what software wrote. Bits
outside the listed fields read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x42534303
     - [31:8] block identifier 0x425343 ("BSC"), [7:0] revision (see
       Revisions below)
   * - 0x001
     - STATUS
     - RO, W1C
     - 0x00000010
     - [0] core_reset (sticky, W1C), [1] commit_pending, [2] solver_busy,
       [3] resend_busy, [4] settings_lost (sticky, W1C)
   * - 0x002
     - CONTROL
     - RW
     - 0x00000001
     - [0] solver_enable, [1] layer_commit (write 1 to commit, reads 0),
       [2] solver_slow (test setting: the residual pass waits 1 cycle
       after each word, so a pass overruns a symbol)
   * - 0x003
     - THRESHOLD
     - RW
     - 0x00000800
     - [15:0] T: a chain passes when Im energy x 65536 < T x Re energy
   * - 0x004
     - SPACING
     - RW
     - 0x00000D05
     - [15:0] carrier 1 bin 0 in units of carrier 0 bins (3,333)
   * - 0x005
     - PILOT_MASK
     - RW
     - 0x00000004
     - [15:0] bit t set: symbols with tag t carry pilots
   * - 0x006
     - OCCUPIED
     - RW
     - 0x0E2F01D0
     - [11:0] first occupied bin (464), [27:16] last occupied bin (3,631)
   * - 0x008
     - PASS_COUNT
     - RO
     - 0
     - [15:0] solver passes finished
   * - 0x009
     - COMMIT_COUNT
     - RO
     - 0
     - [15:0] chain ramps committed
   * - 0x00A
     - REJECT_COUNT
     - RO
     - 0
     - [15:0] chains rejected by the residual test
   * - 0x00B
     - OVERRUN_COUNT
     - RO
     - 0
     - [15:0] passes stopped by the next symbol
   * - 0x00C
     - LAST_PASS
     - RO
     - 0
     - [7:0] bit c set when chain c was accepted in the last finished
       pass, [15:8] bit 8+c set when it was rejected
   * - 0x100 + 2c + l
     - WEIGHT
     - RW
     - 0x00004000
     - layer l weight of chain c: [15:0] I, [31:16] Q, two's complement,
       16,384 is 1.0
   * - 0x200 + 4c + i
     - RAMP
     - RO
     - 0
     - last ramp the solver committed for chain c: i = 0 carrier 0 start
       phase, 1 carrier 1 start phase, 2 slope; [23:0], in 2^-24 turns

The counters and LAST_PASS are kept in the register file from the core's
reports, and RAMP and STATUS.solver_busy come from the core, so a read can be
up to 16 ``reg_clk`` cycles old. All of them read zero while the core is in
reset and start again from zero after it. The counters and LAST_PASS also
start again from zero after a register reset. STATUS.resend_busy and the
sticky bits are kept in the register file and are current.
STATUS.commit_pending is kept there too, and clears within 16 ``reg_clk``
cycles after the copy that follows the commit's flip is complete. Counters wrap. A chain that cannot be
fitted (fewer than two used subbands on carrier 0, or none on carrier 1)
counts as rejected in REJECT_COUNT and LAST_PASS.

STATUS.core_reset is set whenever the core is in reset while the register
file is out of reset, so after both resets it is set unless ``rst_n`` is
released first. The register file is out of reset from the second ``reg_clk``
edge after ``reg_rst_n`` rises, when its synchronizer releases. A core reset
shorter than one ``reg_clk`` cycle that starts more than two ``clk`` cycles
before that edge counts with the register reset and does not set core_reset.
Within two ``clk`` cycles of the edge either outcome is possible. A layer
commit completes at a symbol boundary, so while the FFT sends nothing,
accesses that wait for one wait as long.

Revisions
~~~~~~~~~

ID[7:0] tells the layouts apart. Its bits come from tie cells that metal
alone can swap, so a metal revision changes it with the logic it fixes.

.. list-table::
   :header-rows: 1

   * - ID
     - layers
     - change
   * - 0x42534301
     - base layers (release 1.2)
     - none
   * - 0x42534302
     - metal revision of the base layers (release 1.2.1)
     - STATUS reads 0x00000010 after both resets with ``rst_n`` released
       first, as the register table gives. Revision 0x01 read 0x00000011
       there, because the core's reset announcement, still up when the
       register file left reset, set core_reset.
   * - 0x42534303
     - new base layers (release 1.3)
     - The pilot symbol after a core reset is captured on both carriers
       and solved when the partial symbol held transfers of one carrier
       only. Revision 0x02 captured nothing on the other carrier and still
       ran the pass, so chains were rejected or committed a wrong ramp.
       STATUS reads 0x00000010 after a register reset that follows a core
       reset, where revision 0x02 could read 0x00000011.

Software that checks STATUS against its reset value at boot should accept
0x00000011 from revision 0x01 with ``rst_n`` released first.

Meeting requests
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - weight write while a commit is pending
     - The access waits until the flip and copy are complete, then writes
       the new shadow set.
   * - layer commit and a solver ramp commit on one boundary
     - Both groups flip at that boundary; each takes only its own shadow.
   * - layer commit while a commit is pending
     - The access waits, as a weight write does.
   * - threshold, spacing or occupancy write during a pass
     - The pass uses the values latched at its start; the write applies
       from the next pass.
   * - pilot mask write
     - Applies from the next symbol boundary.
   * - core setting access during a core reset
     - Completes in the register file; resent when the core leaves reset.
   * - layer commit pending when the core is reset
     - Takes effect with the resend, so the core leaves reset with the new
       set active.
   * - access in the first cycle after a reset ends
     - Waits for the resend, then completes normally.
   * - SRAM bank write and solver read
     - Never on one bank: symbol s writes bank s mod 2 while the solver reads
       the other bank.
   * - solver pass still running at the first transfer of symbol s+2
     - Stopped before bank s mod 2 is written again; its results are
       discarded and OVERRUN_COUNT counts it.

Chain partition ports
---------------------

All ports are on the north edge and clocked by ``clk``. ``rst_n`` is the
synchronized core reset, used synchronously.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronized reset
   * - ``in_valid``
     - in
     - 1
     - subcarrier valid
   * - ``in_data``
     - in
     - 24
     - [11:0] I, [23:12] Q
   * - ``in_symbol``, ``in_carrier``
     - in
     - 4, 1
     - tags
   * - ``out_data``
     - out
     - 72
     - layer 0 I [17:0], Q [35:18]; layer 1 I [53:36], Q [71:54]
   * - ``sol_sel``
     - in
     - 1
     - this chain takes part in the solver bus access
   * - ``sol_req``, ``sol_write``
     - in
     - 1, 1
     - solver bus access and its direction
   * - ``sol_addr``
     - in
     - 10
     - solver bus address
   * - ``sol_wdata``
     - in
     - 32
     - solver bus write data
   * - ``sol_rdata``
     - out
     - 64
     - read data, 0 when this chain is not read
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

An input sampled at edge n gives ``out_data`` for it from edge n+7.

Solver bus
~~~~~~~~~~

The top drives every partition's ``sol_*`` inputs from one register stage,
with ``sol_sel`` separate for each partition. A write with several
``sol_sel`` bits set reaches those partitions in the same cycle. A read has
exactly one ``sol_sel`` set. If a partition samples a read at edge n, its
``sol_rdata`` holds the word from edge n+3 to edge n+4 and is 0 otherwise.

.. list-table::
   :header-rows: 1

   * - ``sol_addr``
     - access
     - meaning
   * - 0x000 to 0x1FF
     - read
     - snapshot word: [8] carrier, [7:0] word, from the bank of the previous
       symbol. Word w holds pilot 2w (I [15:0], Q [31:16]) and pilot 2w+1
       (I [47:32], Q [63:48]).
   * - 0x200 to 0x23F
     - read
     - subband sum: [5] carrier, [4:0] subband, from the bank of the
       previous symbol: I [19:0], Q [51:32], sign-extended.
   * - 0x000, 0x001, 0x002
     - write
     - shadow ramp: carrier 0 start phase, carrier 1 start phase, slope
       ([23:0])
   * - 0x004, 0x005
     - write
     - shadow layer 0 and layer 1 weight ([15:0] I, [31:16] Q)
   * - 0x008
     - write
     - arm the ramp group
   * - 0x009
     - write
     - arm the layer group
   * - 0x00C, 0x00D
     - write
     - active layer 0 and layer 1 weight, written directly (only while the
       core holds ``fft_ready`` at 0 after a reset)
   * - 0x010
     - write
     - pilot mask ([15:0]), applies from the next symbol boundary
   * - 0x011
     - write
     - occupied bins (first [11:0], last [27:16])

Each group (ramp, layer) has two banks and an active-bank bit. Writes go to
the shadow bank. An armed group flips its active-bank bit at the next symbol
boundary, and the bank bit travels with every subcarrier, so the flip takes
effect exactly at the boundary. After a flip, once the last subcarrier that
carries the old bank bit has passed the layer multipliers, the new active set
is copied into the new shadow bank. The copy is done 16 cycles after the
boundary. The top issues no write to a group's shadow or arm address between
the boundary and the end of the copy. A write to a shadow while the group is
armed goes into the armed set, so the top holds weight writes back while a
commit is pending.
