COUA-HSA interface
==================

COUA-HSA takes complex samples from the front end on the west edge, is configured
and told of far-end switches through a packet stream from the modem controller on
the north edge, and delivers one soft symbol a word to the FEC decoder on the east
edge. The sample port and the host stream run on ``clk_dsp`` (80 MHz). The FEC port
runs on ``clk_fec`` (100 MHz), which is asynchronous to ``clk_dsp``. This page gives
what you see at these ports and in the registers. The arithmetic of each unit is in
its own document under ``doc/units``.

Every port is registered inside the block, and no path runs combinationally from an
input to an output. Inputs are sampled at the rising edge of their clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_dsp``
     - in
     - 1
     - clock pin
     - south
     - main clock, 80 MHz, 20 MHz in scan shift
   * - ``rst_dsp_n``
     - in
     - 1
     - async
     - south
     - reset of the ``clk_dsp`` domain, active low
   * - ``clk_fec``
     - in
     - 1
     - clock pin
     - east
     - FEC clock, 100 MHz, 20 MHz in scan shift
   * - ``rst_fec_n``
     - in
     - 1
     - async
     - east
     - reset of the ``clk_fec`` domain, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk_dsp``
     - west
     - a sample is present
   * - ``smp_i``
     - in
     - 12
     - ``clk_dsp``
     - west
     - in-phase sample, two's complement
   * - ``smp_q``
     - in
     - 12
     - ``clk_dsp``
     - west
     - quadrature sample, two's complement
   * - ``host_cmd_valid``
     - in
     - 1
     - ``clk_dsp``
     - north
     - a command word is present
   * - ``host_cmd_ready``
     - out
     - 1
     - ``clk_dsp``
     - north
     - the block takes the command word in this cycle
   * - ``host_cmd_data``
     - in
     - 32
     - ``clk_dsp``
     - north
     - command word (header or write data)
   * - ``host_rsp_valid``
     - out
     - 1
     - ``clk_dsp``
     - north
     - a response word is present
   * - ``host_rsp_ready``
     - in
     - 1
     - ``clk_dsp``
     - north
     - the controller takes the response word in this cycle
   * - ``host_rsp_data``
     - out
     - 32
     - ``clk_dsp``
     - north
     - response word of a READ
   * - ``fec_valid``
     - out
     - 1
     - ``clk_fec``
     - east
     - a soft symbol is offered
   * - ``fec_ready``
     - in
     - 1
     - ``clk_fec``
     - east
     - the decoder takes the symbol in this cycle
   * - ``fec_data``
     - out
     - 32
     - ``clk_fec``
     - east
     - output word
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, also opens every regional clock gate
   * - ``scan_mode``
     - in
     - 1
     - both
     - south
     - scan mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - chain inputs, chains 0 to 6 on ``clk_dsp`` and chain 7 on ``clk_fec``
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - chain outputs, in the same order

In functional mode you must hold ``scan_en`` and ``scan_mode`` low. ``scan_in`` is then
ignored and ``scan_out`` carries no information. A transfer on a valid/ready port
takes place at a rising edge at which both valid and ready are high. A valid word
stays on its port, unchanged, until it is taken.

Samples
-------

Samples arrive at 40 MS/s, two per symbol, so one comes every two ``clk_dsp`` cycles
at the nominal rate. The sample port has no ready. A sample in the cycle right after an
accepted sample breaks the spacing rule and is dropped and counted in
``SAMPLE_DROPPED``. The input stage's treatment of the sample is in
:doc:`units/input`.

Host packets
------------

Every packet starts with a header word. The block takes at most one command word per
cycle and answers each READ with exactly one response word, in command order.

.. list-table::
   :header-rows: 1

   * - Bits of the header
     - Field
   * - 31:28
     - opcode
   * - 27:8
     - reserved, must be zero
   * - 7:0
     - register address

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Words
     - Effect
   * - 0x1
     - WRITE
     - header and one data word
     - the data word is written to the register at the address
   * - 0x2
     - READ
     - header
     - one response word holds the register at the address
   * - 0x3
     - NOTICE
     - header
     - far-end switch notice, bit 0 names the incoming transmitter, bits 27:1 must be zero

Any other opcode, or a header with a non-zero reserved bit, is a malformed packet of
one word. It is dropped and counted in ``MALFORMED_PACKETS``, and the next word is
read as a header. A well-formed WRITE always takes its data word, whatever that word
holds. A WRITE to a read-only or unknown address takes both words, changes nothing and
is counted as malformed. A READ of an unknown address returns zero and is also counted
as malformed. Bits of a data word that a register does not define are ignored, and they
read as zero.

The host inputs go into registers at the pins, so a command word is decoded in the
cycle after the one in which it is taken. A word taken at rising edge n is executed at
edge n + 1. A write takes effect at its execution edge, and every unit sees the new
value from the next cycle. A read returns the value that the register held just before
the execution edge of its header, and ``host_rsp_valid`` rises after that edge, so the
response can be taken at edge n + 2 at the earliest. The response latency is therefore
2 cycles, counted from the edge at which the READ header is taken to the first edge at
which its response can be taken. For ``RECORD_DATA`` the response comes after the
predictor has answered.

``host_cmd_ready`` is a register output, decided a cycle before the block has decoded
the word taken under it. It is therefore still high in the cycle right after a READ
header, or the data word of a ``RECORD_DATA`` write, is taken (unless that word was
itself held), and a word taken at the end of that cycle is held inside the block. A
held word is never lost or repeated. It stays held until the block becomes free, at the
edge at which the response is taken or at which the predictor's answer to a record
write arrives, and it is executed at the next edge.

``host_cmd_ready`` is low in every cycle in which ``host_rsp_valid`` is high, in the
cycle right after the one in which a response is taken, in every cycle in which a
record access waits for the predictor, in every cycle in which a word is held, and in
the cycle after the predictor's answer to a record write while a word is held. It is
high in every other cycle outside reset. A READ therefore holds the command stream,
apart from the one word taken right after it, until its response has been taken. With
``host_rsp_ready`` held high and a word offered in every cycle, a READ of any register
but ``RECORD_DATA`` taken at edge n is followed by one word taken at edge n + 1, which
is held and executed at edge n + 3, and by the next word at edge n + 4. WRITE and
NOTICE words are taken one per cycle.

A NOTICE is passed to the input stage and the switch control in the cycle after its
execution edge. It only arms the phase-jump detector for ``notice_window`` samples, and it
starts no preload. The switch sequence is described in :doc:`spec`.

Register map
------------

Addresses are word addresses in the 8-bit address field of the header. Addresses not
in this table are unknown.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - see below
   * - 0x01
     - ``COUNTER_CLEAR``
     - W
     - 0x0000_0000
     - bit 0, writing 1 clears every counter, reads as zero
   * - 0x02
     - ``GAIN``
     - RW
     - 0x0000_0400
     - 11:0 ``gain``, unsigned gain trim
   * - 0x03
     - ``DETECT_THRESHOLD``
     - RW
     - 0x0000_1600
     - 15:0 ``detect_threshold``, phase-jump detector threshold
   * - 0x04
     - ``NOTICE_WINDOW``
     - RW
     - 0x0000_0800
     - 15:0 ``notice_window``, samples for which a notice arms the detector
   * - 0x05
     - ``CARRIER_LOOP``
     - RW
     - 0x0000_0C06
     - 4:0 ``carrier_kp_shift``, 12:8 ``carrier_ki_shift``
   * - 0x06
     - ``TIMING_LOOP``
     - RW
     - 0x0000_1008
     - 4:0 ``timing_kp_shift``, 12:8 ``timing_ki_shift``
   * - 0x07
     - ``LMS``
     - RW
     - 0x0000_000A
     - 4:0 ``lms_shift``
   * - 0x08
     - ``LOCK_THRESHOLD``
     - RW
     - 0x0000_0800
     - 15:0 ``lock_threshold``
   * - 0x10
     - ``STATUS``
     - R
     - 0x0000_0000
     - see below
   * - 0x11
     - ``MAIN_FREQUENCY``
     - R
     - 0x0000_0000
     - carrier frequency word of the main path as the loop holds it, loop noise
       included. No accuracy is specified.
   * - 0x12
     - ``MAIN_TIMING_RATE``
     - R
     - 0x0000_0000
     - timing rate word of the main path as the loop holds it, loop noise included.
       No accuracy is specified.
   * - 0x18
     - ``RECORD_ADDRESS``
     - RW
     - 0x0000_0000
     - 4:0 record word, 8 transmitter
   * - 0x19
     - ``RECORD_DATA``
     - RW
     - record
     - record word selected by ``RECORD_ADDRESS``
   * - 0x20
     - ``SAMPLE_DROPPED``
     - R
     - 0x0000_0000
     - samples dropped by the spacing rule
   * - 0x21
     - ``SYMBOL_DROPPED``
     - R
     - 0x0000_0000
     - symbols dropped at the FIFO
   * - 0x22
     - ``EVENT_IGNORED``
     - R
     - 0x0000_0000
     - switch events that the switch control ignores (see Counters)
   * - 0x23
     - ``TAKEOVER_DONE``
     - R
     - 0x0000_0000
     - takeovers carried out
   * - 0x24
     - ``TAKEOVER_FAILED``
     - R
     - 0x0000_0000
     - takeovers skipped because the shadow path was not locked
   * - 0x25
     - ``TAKEOVER_CANCELLED``
     - R
     - 0x0000_0000
     - takeovers cancelled by a jump back
   * - 0x26
     - ``SEQUENCE_ERROR``
     - R
     - 0x0000_0000
     - breaks in the sample sequence count seen by the main path
   * - 0x27
     - ``MALFORMED_PACKETS``
     - R
     - 0x0000_0000
     - malformed host packets

The gain, threshold and shift formats belong to the units that use them, and are
given in :doc:`units/input` and :doc:`units/path`. You will normally program every
register before you set ``enable``. The reset value of ``DETECT_THRESHOLD`` is the
level that :doc:`units/input` recommends for 256-QAM, and ``NOTICE_WINDOW`` resets to
the longest window that the same document allows.

.. list-table:: ``CONTROL``
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``enable``
     - the block runs; the main and buffer regions are clocked
   * - 5:4
     - ``qam_order``
     - 0, 1, 2, 3 select 4, 16, 64 and 256-QAM
   * - 8
     - ``init_transmitter``
     - transmitter whose record an initialization loads
   * - 9
     - ``init_request``
     - writing 1 starts an initialization, reads as zero

``init_request`` is high inside the block for exactly one cycle, the cycle after the
execution edge of the data word, and ``init_transmitter`` already holds the value of the same write
in that cycle. You can therefore select the transmitter and start the initialization
with one WRITE. The switch control acts on the request only while ``enable`` is low or
the buffer is not yet filled. The record is advanced from its stamp to the main path's
first sample and loaded into the main path as it stands, carrier and timing phase
included, and ``quadrant`` in ``STATUS`` shows the quarter turn nearest that carrier
phase (see :doc:`units/control`). The record's state must therefore be the far end's at
its stamp, where the stamp counts written samples since reset.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``main_lock``
     - the main path is locked
   * - 1
     - ``shadow_lock``
     - the shadow path is locked
   * - 2
     - ``takeover_pending``
     - a switch index is set and the takeover has not happened
   * - 3
     - ``active_transmitter``
     - transmitter that the main path follows
   * - 5:4
     - ``quadrant``
     - quarter turns added to the last carrier phase seed, or after an initialization
       the quarter turn nearest the main path's starting carrier phase
   * - 6
     - ``buffer_filled``
     - 4,104 samples have been written since ``enable`` last rose. Cleared while
       ``enable`` is low.
   * - 7
     - ``shadow_on``
     - the shadow region is clocked
   * - 28:16
     - ``switch_index``
     - switch index, buffer address in bits 27:16 and lap bit in bit 28

Counters
--------

There is one 32-bit counter for each event in the table above. A counter adds one at
the end of every cycle in which its event occurs, and it stays at 0xFFFF_FFFF once it
gets there. Writing 1 to bit 0 of ``COUNTER_CLEAR`` clears all eight counters at the
execution edge of the data word. An event in that same cycle is counted
after the clear, so its counter reads 1. A counter read in the cycle of its event
returns the value before that event. ``MALFORMED_PACKETS`` counts at the execution
edge of the malformed word (for a WRITE, its data word).

``EVENT_IGNORED`` counts every switch event from the input stage that the switch
control neither takes as a new switch, nor merges with the switch in progress, nor uses
to cancel the pending takeover. These are the cases:

* an event that names a new transmitter while the buffer is not filled or ``enable``
  is low,
* an event whose index is less than 512 or more than 6,143 samples ahead of the main
  path,
* while a switch is pending, a notice without a detection that names the main path's
  own transmitter,
* while a switch is pending, a detected jump back to the main path's own transmitter
  whose index is not 1 to 4,096 samples after the switch index,
* an event that names a new transmitter during a cancel span or an initialization.

An event that names the transmitter on air, such as a late notice of a detected switch,
is merged and not counted. :doc:`units/control` gives the order in which the control
applies the inputs of one cycle.

Predictor records
-----------------

The predictor keeps one record for each transmitter. In this build (``EQ_TAPS`` = 6,
``STATE_WORDS`` = 16) words 0 to 15 of a record hold its saved state in the order of
the state table in :doc:`spec`, and the time stamp and two drift rates follow.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 2k (k = 0 to 5)
     - real part of tap k
   * - 2k + 1
     - imaginary part of tap k
   * - 12
     - carrier phase
   * - 13
     - carrier frequency
   * - 14
     - timing phase
   * - 15
     - timing rate
   * - 16
     - time stamp
   * - 17
     - carrier frequency drift
   * - 18
     - timing rate drift
   * - 19 to 31
     - none, read as zero, writes ignored

The reset values and the formats of the stamp and the drift rates are given in
:doc:`units/predictor`.

You select a word by writing ``RECORD_ADDRESS`` (bits 4:0 the word, bit 8 the
transmitter). A READ of ``RECORD_DATA`` returns that word, and a WRITE of
``RECORD_DATA`` replaces it. The address does not advance on its own.

Each ``RECORD_DATA`` access is handed to the predictor, which can be busy with a
preload, a save or a drift sample. While the access waits for the predictor to answer,
``host_cmd_ready`` stays low, so a later packet of any kind, a change of
``RECORD_ADDRESS`` included, waits behind it. For a read, the response word comes in
the cycle after the predictor answers, and ``host_cmd_ready`` stays low until the cycle
after the one in which it is taken. The predictor's answer time is given in :doc:`units/predictor`.
Inside the block, ``hsa_host`` holds ``record_access.request`` high with steady fields
until the predictor pulses ``record_ack`` for one cycle, and it takes the read data in
that cycle. The request is low in the cycle after the acknowledge. A record
word that you write between a save and the next preload of that transmitter is used
by that preload. Note that a save of that transmitter overwrites your word.

Buffer word
-----------

Each sample is written into the buffer as one 32-bit word. You do not see it at a
port, but the marker bits explain the flags at the output.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:20
     - I after the gain trim
   * - 19:8
     - Q after the gain trim
   * - 7
     - event seen, a notice or a detection marked this sample
   * - 6
     - incoming transmitter of that event
   * - 5
     - event source, 1 for a detection and 0 for a notice
   * - 4
     - the gain trim clipped I or Q
   * - 3:0
     - sample sequence count, one more than the previous written sample

The buffer holds 4,096 samples. In each sample slot it reads the word at the write
address and then writes the new sample there, so the main path gets sample n at the
same time as the shadow path gets sample n + 4,096. At the nominal rate that is 8,192
``clk_dsp`` cycles apart.

Output word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:20
     - soft I, two's complement
   * - 19:8
     - soft Q, two's complement
   * - 7:4
     - symbol sequence count
   * - 3
     - takeover, the first symbol that is not erased after a takeover
   * - 2
     - lock, the main path was locked when it made the symbol
   * - 1
     - transmitter that the main path followed
   * - 0
     - erasure, the decoder must treat the symbol as erased

A constellation level L (an odd integer, up to 15 for 256-QAM) is represented by
128 x L, so the corner of 256-QAM is +-1920. The sequence count adds one for every
symbol that the main path hands to the output stage, whether it is written to the FIFO
or dropped, so a gap in the count at the decoder shows a drop. The first symbol after
a ``clk_dsp`` reset carries count 0.

Symbols average one per four ``clk_dsp`` cycles at the nominal rate. A sample reaches
the FIFO input as part of its symbol at most 8,230 cycles after it was taken at the
pins. The FIFO holds eight words, and one more can wait in the FEC output register. A
symbol that finds the FIFO full is dropped and counted in ``SYMBOL_DROPPED``.
``fec_valid`` falls only at a rising edge of ``clk_fec`` at which ``fec_ready`` is high
and no further word is waiting, or when ``rst_fec_n`` is asserted.

Resets
------

Each reset pin must be held low for at least 16 cycles of ``clk_dsp`` and 16 cycles of
``clk_fec`` (200 ns at the functional clocks), and both clocks must run while it is
low. Either pin may be asserted at any time, alone or with the other.

.. list-table::
   :header-rows: 1

   * - Port
     - While ``rst_dsp_n`` is low
     - While ``rst_fec_n`` is low
   * - ``smp_*``
     - samples are ignored
     - no effect
   * - ``host_cmd_ready``
     - low
     - no effect
   * - ``host_rsp_valid``
     - low, a waiting response is lost
     - no effect
   * - ``fec_valid``
     - no effect, the FIFO keeps delivering its words
     - low from the assertion on, the FIFO is emptied
   * - ``fec_ready``
     - no effect
     - ignored

A ``clk_dsp`` reset returns every register and counter to its reset value and
abandons any packet or record access that was under way. It leaves the FIFO and the
FEC port alone. Words already in the FIFO are still delivered, and a word offered on
``fec_data`` is never withdrawn. After the release, the main path treats the buffer as
empty until ``buffer_filled`` is set. It holds its loops and writes nothing to the FIFO
in that time.

A ``clk_fec`` reset drops ``fec_valid`` at once and empties the FIFO. The write side
in the ``clk_dsp`` domain sees the reset through a two-stage synchronizer, within three
``clk_dsp`` cycles, and then clears its own pointer. Words that were in the FIFO, or
that were written before the write side saw the reset, are lost without being counted.
After that, every symbol that reaches the FIFO is dropped and counted in
``SYMBOL_DROPPED`` until the write side sees the release, which is again within three
``clk_dsp`` cycles after the ``clk_fec`` logic leaves reset.

Count the rising edges of a clock from the first one at which its reset pin is high.
The logic of the domain leaves reset after edge 2. The first sample is taken at edge 3,
``host_cmd_ready`` rises after edge 3, the first command word is taken at edge 4, and
it is executed at edge 5.
``fec_ready`` is looked at from ``clk_fec`` edge 3 on. In ``scan_mode`` the reset pins
reach the flip-flops directly.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - READ while ``host_rsp_ready`` is low
     - the response stays on ``host_rsp_data``, unchanged, and ``host_cmd_ready`` stays
       low until the cycle after the one in which it is taken
   * - word offered in the cycle after a READ header is taken
     - taken at the end of that cycle and held, then executed at the edge after the one
       at which the response is taken
   * - two READs in a row
     - the second header is held until the first response has been taken, and the
       responses come in command order
   * - READ right after a WRITE to the same register
     - returns the written value, because the data word is executed one edge before
       the header
   * - register write while a takeover is pending or happening
     - no interlock, the new value is used from the next cycle by every unit, including
       in the takeover cycle
   * - WRITE to a read-only or unknown address
     - ignored and counted in ``MALFORMED_PACKETS``
   * - ``RECORD_DATA`` access while the predictor is busy
     - waits, with ``host_cmd_ready`` low, until the predictor answers
   * - ``RECORD_ADDRESS`` write or any packet after a ``RECORD_DATA`` access
     - waits until that access is complete, so the access always uses the address
       written before it
   * - NOTICE while a takeover is pending
     - starts no new switch. If it names the incoming transmitter of the pending
       switch it is merged with it, otherwise it is ignored (see Counters)
   * - phase jump back to the main path's own transmitter while a takeover is pending
     - cancels the takeover and is counted in ``TAKEOVER_CANCELLED``
   * - counter clear in the cycle of that counter's event
     - the counter reads 1 afterwards
   * - counter clear at saturation
     - the counter reads 0 afterwards, or 1 if its event occurs in the same cycle
   * - symbol that finds the FIFO full
     - dropped and counted in ``SYMBOL_DROPPED``, and the sequence count skips it
   * - ``init_request`` while the main path is running and ``enable`` is high
     - ignored
   * - command word or sample in the last cycle of a reset
     - ignored, the port accepts nothing until the edges given under Resets
