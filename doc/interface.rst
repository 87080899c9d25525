llc_bank interface
==================

This is what is seen at the ports and registers of ``llc_bank``, one bank
controller of the eDRAM last-level cache. The testbench and the reference
model are written from this page. Timing is counted in core_clk cycles unless
a ring_clk cycle is named.

Addresses and mapping
---------------------

The ring selects one of the 96 banks from the line address (for example the
line address modulo 96) and passes the whole physical address. The bank never
looks at which bank it is, so every bit of ``rs_req_addr[45:6]`` enters its
mapping.

==================  ==========================================================
field               definition
==================  ==========================================================
line address        ``addr[45:6]`` (40 bits, sent back on ``rs_cpl_addr``)
tag                 ``addr[45:16]`` (30 bits)
set                 ``addr[15:6] ^ addr[25:16]`` (10 bits)
group               ``set[log2(GROUPS)-1:0]``
tag sub-bank        ``set[1:0] ^ set[3:2] ^ set[5:4] ^ set[7:6] ^ set[9:8]``
line in group       ``{set[9:log2(GROUPS)], way[3:0]}``
array row           the upper 9 bits of the line in group (512 rows)
==================  ==========================================================

A victim's line address is rebuilt from its tag and set: ``addr[45:16]`` is
the tag and ``addr[15:6]`` is ``set ^ tag[9:0]``. The XOR fold keeps a bank
that receives every 96th line from using only 32 sets and one group.

Encodings
---------

==========  =====  =====================================================
field       value  meaning
==========  =====  =====================================================
op          0      READ
            1      WRITE
            2      INVAL
            3      FILL_E
            4      FILL_S
            5      FILL_F
            6      FILL_M
            7      reserved: completes ERROR, state I, consumes no data
status      0      HIT
            1      MISS
            2      EVICT_CLEAN
            3      EVICT_DIRTY
            4      ERROR
state       0      I
            1      S
            2      E
            3      F
            4      M
grp op      0      READ
            1      WRITE
            2      REFRESH
==========  =====  =====================================================

Ring-stop ports (west)
----------------------

All ring-stop channels are valid/ready. A transfer happens at a rising edge
of core_clk where both are high. Valid never waits for ready, and on every
channel a valid, once high, stays high until its transfer. The payload of a
valid that has not yet been taken stays unchanged. ``rs_rd_ready`` and
``rs_cpl_ready`` must not wait for a transfer on the other channel.

=================  ===  =====  ==============================================
port               dir  width  meaning
=================  ===  =====  ==============================================
rs_req_valid       in   1      request
rs_req_ready       out  1
rs_req_op          in   3      op
rs_req_addr        in   46     physical address, bits 5:0 ignored
rs_req_id          in   12     returned with the completion and data
rs_wr_valid        in   1      write beat
rs_wr_ready        out  1
rs_wr_data         in   256    beat 0 holds bytes 0 to 31 of the line,
                               byte i of a beat in bits [8i+7:8i]
rs_wr_be           in   32     bit i enables byte i of its beat
rs_rd_valid        out  1      read beat
rs_rd_ready        in   1
rs_rd_data         out  256    beat 0 holds bytes 0 to 31 of the line,
                               byte i of a beat in bits [8i+7:8i]
rs_rd_id           out  12     id of the request that returns the line
rs_rd_last         out  1      high on beat 1
rs_cpl_valid       out  1      completion, exactly one per request
rs_cpl_ready       in   1
rs_cpl_id          out  12
rs_cpl_status      out  3
rs_cpl_state       out  3
rs_cpl_addr        out  40     line address (the victim's on an eviction)
=================  ===  =====  ==============================================

Write data
~~~~~~~~~~

WRITE and every FILL take exactly two beats on ``rs_wr``, beat 0 then beat 1,
and the beats of successive requests follow their request order. The beats
may be sent before or after their request; the request waits in the bank
until its data is there. The bank takes data for up to 64 lines ahead of
their requests, but for at most 8 lines whose beats have an enable clear,
FILL beats included, so a ring stop that sends FILL data ahead should set
every enable. The ring stop must send a request's write beats without
waiting for any completion or read beat, because lookups are taken in order
and a request whose data never comes holds every later one. A FILL writes
the whole line whatever its enables. A WRITE with all 64 enables set is a
full write. Any other WRITE is a partial write: the bank reads the line,
merges the enabled bytes and writes it back.

Read data
~~~~~~~~~

A line that leaves on ``rs_rd`` takes two beats, beat 0 then beat 1 (with
``rs_rd_last``), on consecutive transfers: no beat of another line comes in
between. Lines are returned for a READ that hits, for the dirty victim of a
FILL and for an INVAL of a modified line, each with the request's id.

Outcome of each request
~~~~~~~~~~~~~~~~~~~~~~~

A request finds its line present when a valid way of its set holds its tag.
The table gives the completion and the line's new state. "Data" says whether
a line leaves on ``rs_rd``.

============  ==================  =============  =========  ==========  =====
op            case                status         state      addr        data
============  ==================  =============  =========  ==========  =====
READ          present             HIT            line's     request     yes
READ          absent              MISS           I          request     no
WRITE         present             HIT            M          request     no
WRITE         absent              MISS           I          request     no
INVAL         present, M          EVICT_DIRTY    M          request     yes
INVAL         present, not M      EVICT_CLEAN    old        request     no
INVAL         absent              MISS           I          request     no
FILL_x        present             HIT            see below  request     no
FILL_x        absent, free way    MISS           x          request     no
FILL_x        absent, victim M    EVICT_DIRTY    M          victim      yes
FILL_x        absent, victim      EVICT_CLEAN    victim's   victim      no
              not M
reserved op   any                 ERROR          I          request     no
============  ==================  =============  =========  ==========  =====

- READ changes no state. WRITE leaves the line in M and merges the enabled
  bytes. INVAL leaves the line invalid.
- A FILL that finds its line present reuses that way and evicts nothing.
  When the line is in M and the op is not FILL_M, its data and state stay as
  they are and the FILL's data is dropped. Otherwise the FILL's data is
  written and the state becomes x. The completion carries the resulting
  state.
- A FILL that misses installs its line in the lowest-numbered invalid way.
  When all 16 ways are valid it evicts the pseudo-LRU victim.
- A WRITE that misses drops its data.

Pseudo-LRU
~~~~~~~~~~

Each set has a 15-bit binary tree. Node 0 is the root, and the children of
node n are 2n+1 (left, lower ways) and 2n+2 (right). A node bit of 0 points
the victim search left. The victim is found by walking from the root along
the bits. A READ or WRITE that finds its line present, including one that
completes ERROR for an uncorrectable data word, and every FILL, touches its
way: each node on the way's path is set to point away from the way. INVAL
and misses leave the tree alone. Every lookup sees the effect of all
earlier lookups. A core reset clears every tree to zero.

ECC
~~~

Array words are (72,64) SEC-DED: each 144-bit beat holds two words. Tags are
(40,33) SEC-DED per way over 30 tag and 3 state bits.

- A single-bit error in an array word is corrected. A word is counted once
  each time it is read from the array, in DATA_CORR when its error is
  corrected and in DATA_UNC when it is uncorrectable. The read of a partial
  write counts, also for words that the write then overwrites whole. A line
  served from the row buffer is counted nothing.
- A READ that meets an uncorrectable word completes ERROR with the line's
  state, and its two beats still leave on ``rs_rd``. A correctable word
  returns corrected; an uncorrectable word returns its data bits as read.
- A dirty line that leaves for INVAL or as a FILL victim with an
  uncorrectable word completes ERROR in place of EVICT_DIRTY, with the same
  state, address and data. The line is still invalidated or replaced.
- A partial WRITE that meets an uncorrectable word which it does not wholly
  overwrite writes that word with its merged data bits and check bits that
  decode as uncorrectable, and completes ERROR with state M. Every later read
  of the word reports ERROR again until a write overwrites all its bytes.
- A single-bit tag error is corrected at every lookup of its set and counted
  once for each lookup, reserved ops included. A request writes its set's
  tags only when it changes a way: a FILL that misses, a FILL that hits and
  changes the state, a WRITE that hits a line not in M and an INVAL that
  hits. A tag write rewrites the whole set from corrected values, which
  clears single-bit errors there. A core reset disarms a pending
  TAG_INJECT.
- A way with an uncorrectable tag makes every request to its set complete
  ERROR with state I, the request's line address and no data, and change
  nothing, until a core reset.
  Each such lookup is counted.

For READ, INVAL and FILL, ERROR with state I never carries data and ERROR
with another state always does. A WRITE never returns data.

Order
~~~~~

- Requests are looked up in the order they are accepted, and every request's
  result is that of the requests taken one at a time in that order.
- Two requests touch the same line when their line addresses are equal, or
  when one of them is a FILL whose victim is the other's line. A reserved
  op touches no line. For two such
  requests the later one's completion and its line on ``rs_rd`` are sent
  at a later rising edge than the earlier one's completion and the earlier
  one's last beat on ``rs_rd``.
- Completions and lines of requests that touch different lines may leave in
  any order. The completion and the data of one request may leave in either
  order.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

- The bank looks up one request a cycle while the tag updates it owes
  spread over the four sub-banks. A tag update is owed by a FILL, by an
  INVAL that hits, and by a WRITE that hits a line not in M. A stream in
  which every lookup owes an update to a distinct set runs at one lookup a
  cycle when the sets take the four sub-banks in turn, and at 0.9 lookups
  a cycle or more when their sub-banks are random. When every
  lookup owes an update in one sub-bank, each lookup needs a read and a
  write of that single-port sub-bank, so the rate falls to one lookup in two
  cycles for distinct sets. A FILL followed by the first WRITE of the same
  line merge their updates in the queue and run at two lookups in three
  cycles while the lines' data has been sent ahead with every enable set
  and each pair's group differs from those of the two pairs before it.
- For half reads and half full writes to random lines that hit, the bank is
  built and signed off to goals of 0.95 lookups and 0.475 lines a cycle on
  ``rs_wr`` and on ``rs_rd`` at once.
- Every request that the bank takes completes, and its wait does not grow
  with the requests taken after it. A READ not served from the row
  buffer, an INVAL of an M line or a FILL with an M victim, taken with no
  earlier request to its line or victim, lets at most three WRITE commands
  to its group, of WRITEs taken after it, reach the group port ahead of
  its own READ command. A partial WRITE starts that count only once it
  holds its tier's first write lane. Later WRITEs to the group wait for
  its READ command, whatever else the READ still waits for (a beat lane of
  its tier, a return slot).
- "No request queued ahead" means that the request is taken with no earlier
  request waiting in the bank, at most one earlier request still moving its
  data, ``rs_rd_ready`` high and no group at its refresh threshold.
- With no request queued ahead, a READ that hits and finds its group idle
  has its command in the group's port register in cycle 6, where cycle 0 is
  the cycle after the edge that takes the request. A READ whose group is
  busy and whose line is held in the row buffer has its first ``rs_rd`` beat
  in cycle 7. A testbench that samples at rising edges sees the command or
  beat at the edge that ends that cycle, 7 or 8 edges after the request's.

Group ports (north and south)
-----------------------------

The bank is built with GROUPS = 8 (the accepted range is 4, 8 or 16). Group g
uses bits ``[g*W +: W]`` of each packed port. Groups 0 to GROUPS/2-1 are on
the north edge and the rest on the south edge, in group order from west to
east.

===============  ===  ======================  ================================
port             dir  width per group         meaning
===============  ===  ======================  ================================
grp_cmd_valid    out  1                       command this cycle
grp_cmd_op       out  2                       grp op
grp_cmd_line     out  log2(16384/GROUPS)      line in group; the row is the
                                              upper 9 bits, and the lower bits
                                              are 0 for REFRESH
grp_wr_valid     out  1                       write beat
grp_wr_beat      out  144                     two words
grp_rd_valid     in   1                       read beat
grp_rd_beat      in   144                     two words
===============  ===  ======================  ================================

A beat k (0 to 3) carries words 2k and 2k+1 of the line, where word j is
bytes 8j to 8j+7 and byte i of a word is its data bits [8i+7:8i]. Bits
[63:0] hold word 2k's data, [127:64] word 2k+1's data, [135:128] word 2k's
check bits and [143:136] word 2k+1's.

The array contract:

- A READ issued in cycle t returns its four beats with ``grp_rd_valid`` in
  cycles t+3 to t+6.
- A WRITE issued in cycle t takes its four beats with ``grp_wr_valid`` in
  cycles t+1 to t+4.
- A REFRESH refreshes one row. Reads and writes do not count as refresh.
- Every command occupies its group for 4 cycles: a group's next command
  comes no earlier than cycle t+4. Read and write beats have their own pins,
  so no turnaround cycle is needed.
- Every row of every group is refreshed at least once in any 40 us window
  (47,200 cycles of 847.46 ps) that starts after a core reset ends.

Refresh
-------

Each group has a row counter (0 to 511) and an owed count. Every refresh
interval the owed count of every group rises by one. A group with rows owed
gets a REFRESH of its next row whenever the access pipeline leaves it idle
and no request in the first five stages is bound for it. When the owed count
reaches the deadline threshold, the group takes no new access until its owed
count is back to zero. Both settings are clamped in hardware so that no row
waits more than 40 us, at any setting.

Register ring (east)
--------------------

The register ring is an 8-bit daisy chain on ring_clk. Each node repeats the
bytes it receives two ring_clk cycles later: a byte taken at edge n leaves on
``rr_out_data`` with ``rr_out_valid`` after edge n+2.

==============  ===  =====  ===============================================
port            dir  width  meaning
==============  ===  =====  ===============================================
rr_in_valid     in   1      byte this ring cycle
rr_in_data      in   8
rr_out_valid    out  1
rr_out_data     out  8
==============  ===  =====  ===============================================

A frame is four bytes on four consecutive ring_clk cycles, counted from the
first valid byte after a ring reset in groups of four: byte 0 the hop count, byte 1 the command, byte 2 the
register address, byte 3 the data. A node handles each frame as follows.

- Command bit 7 set (a response): forwarded unchanged.
- Hop count not zero: forwarded with the hop count less one.
- Hop count zero, command 0x01 (write): the register is written, and the
  frame leaves as a response with command 0x81 and, as data, the value that
  the register now reads (after clamping; 0 for TAG_INJECT and for an
  address that holds nothing writable).
- Hop count zero, command 0x02 (read): the frame leaves with command 0x82
  and the register's value as data (0 for an unused address).
- Hop count zero, any other command: the frame leaves with command bit 7
  set and data 0.

A response leaves with hop count 0 and the frame's register address byte.

Registers
~~~~~~~~~

========  ===============  ======  =======  ================================
address   name             access  reset    meaning
========  ===============  ======  =======  ================================
0x00      CTRL             rw      0x03     bit 0 opportunistic refresh
                                            enable, bit 1 row-buffer enable
0x01      REF_INTERVAL     rw      80       core cycles between owed rows,
                                            clamped to 16 to 86
0x02      REF_THRESHOLD    rw      16       deadline threshold in rows,
                                            clamped to 1 to 32
0x03      TAG_INJECT       wo      0x00     writing bit 0 alone flips
                                            codeword bit 0, and bit 1 or
                                            both bits codeword bits 0
                                            and 1, of the way written by
                                            the next tag write for a
                                            request; reads 0
0x10/11   DATA_CORR_LO/HI  ro      0        array words corrected
0x12/13   DATA_UNC_LO/HI   ro      0        array words uncorrectable
0x14/15   TAG_CORR_LO/HI   ro      0        tag ways corrected
0x16/17   TAG_UNC_LO/HI    ro      0        tag ways uncorrectable
========  ===============  ======  =======  ================================

- With CTRL bit 0 clear a group refreshes only when its owed count reaches
  the threshold. With bit 1 clear no read is served from the row buffer.
  CTRL bits 7 to 2 read 0.
- Writes outside the clamp store the nearest limit.
- The error counters are 16 bits, count in core_clk and stop at 0xFFFF.
  Only a core reset clears them. The ring node holds a copy that follows the
  core's counts continuously; a read returns a count no older than 2 us.
- A register write takes effect in the core within 1 us of its response
  leaving the node. A new REF_INTERVAL also applies to the interval in
  progress, which ends when its count reaches the new value, or at once if
  the count has already passed it.

Resets
------

Both reset pins are active low and asynchronous at the pin. Each passes a
two-flop synchronizer in its own domain, and all flops behind it reset
synchronously. A reset therefore takes effect at the second rising edge of
its clock after the pin falls, and ends at the second rising edge after the
pin rises. A reset pulse must span at least three rising edges of its clock.
"In reset" below means this synchronized interval.

Core reset alone (``core_rst_n``):

- The queue, buffers, scheduler, refresh counters and error counters are
  emptied. Lines and data in flight are lost, and no completion or beat for
  them leaves. The array contents are lost.
- In reset ``rs_req_ready``, ``rs_wr_ready``, ``rs_rd_valid``,
  ``rs_cpl_valid``, ``grp_cmd_valid`` and ``grp_wr_valid`` are low.
  ``rs_req_ready`` and ``rs_wr_ready`` stay low until the sweep and the copy
  below are done.
- Refresh restarts from row 0 once the sweep and the register copy below
  are done. The 40 us bound of the array contract still counts from the end
  of the reset.
- After it ends the tag array and pseudo-LRU are swept to invalid (256
  cycles) and the core asks the ring node for every register again.
  ``rs_req_ready`` rises once both are done and the first request can be
  taken in that cycle. While the ring node is out of reset, that is within
  300 cycles of the reset's end (259 cycles as built).
- The ring node keeps its registers.

Ring reset alone (``ring_rst_n``):

- The node's registers return to their defaults, and the core takes the
  defaults once they cross. Frames in flight are lost.
- ``rr_out_valid`` is low while the node is in reset. Bytes are taken from
  the third rising edge of ring_clk after ``ring_rst_n`` rises; bytes
  before it are dropped.
- The core keeps working with the values it holds until the defaults
  arrive.

Test ports (east)
-----------------

``scan_en``, ``scan_mode`` and ``scan_in[31:0]`` are inputs and
``scan_out[31:0]`` outputs. In functional use all three inputs are held at 0.
In shift both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1,
and the functional outputs carry no meaning.
The chains are stitched in layout: 31 chains on core_clk and chain 31 on
ring_clk. In the RTL ``scan_out`` is 0.
