======================================
Munising-MIU interface specification
======================================

.. sectnum::
   :suffix: .

Ports
=====

Munising-MIU has one clock, clk, and every port is synchronous to its rising
edge. Jobs enter on the west edge and results leave on the east edge. The
configuration chain enters on the north edge and leaves on the south edge for
the next copy. The ports are listed below.

=============  ====  =====  =====  ====================================================
Port           Dir   Width  Edge   Meaning
=============  ====  =====  =====  ====================================================
clk            in    1      north  core clock, 900 MHz functional, 100 MHz scan shift
rst_n          in    1      north  synchronous reset, active low
job_valid      in    1      west   a job is on job_data
job_ready      out   1      west   the block can take a job
job_data       in    384    west   job word (section 3.1)
res_valid      out   1      east   a result is on res_data
res_ready      in    1      east   the receiver can take a result
res_data       out   256    east   result word (section 3.3)
cfg_in_valid   in    1      north  a chain beat is on cfg_in_data
cfg_in_sop     in    1      north  the beat is a packet header
cfg_in_data    in    64     north  chain beat from the previous copy
cfg_out_valid  out   1      south  a chain beat is on cfg_out_data
cfg_out_sop    out   1      south  the beat is a packet header
cfg_out_data   out   64     south  chain beat to the next copy
scan_en        in    1      north  scan shift enable
scan_in        in    224    north  scan chain inputs
scan_out       out   224    north  scan chain outputs
=============  ====  =====  =====  ====================================================

Every output is driven from a flop, directly or through one AND gate with the
internal reset, and every input goes to a flop. No path runs from an input to
an output. The port timing budgets are given in the Munising-MIU
specification, section 8.2.

Handshakes
==========

The job and result ports use valid and ready. A transfer happens at a rising
edge at which both are high. Valid never waits for ready, and valid and data
are held while valid is high and ready is low. Reset is the one exception, as
section 9 describes.

job_ready is high while the job input has room. It falls only after a
transfer or when reset begins. Bits 383:363 of job_data are ignored. res_valid
stays high with the same res_data until the result is transferred.

The chain has no back-pressure. Every beat with cfg_in_valid high is taken,
and the next copy must take every beat with cfg_out_valid high. cfg_in_sop and
cfg_in_data are ignored while cfg_in_valid is low, and cfg_out_sop and
cfg_out_data are defined only while cfg_out_valid is high.

Formats
=======

Job word
--------

The job word is laid out as follows. All reals are IEEE binary32.

=========  ============================  =======================================
Bits       Field                         Note
=========  ============================  =======================================
31:0       ray origin x
63:32      ray origin y
95:64      ray origin z
127:96     ray direction x
159:128    ray direction y
191:160    ray direction z
223:192    tmax
255:224    time
287:256    instance start time
319:288    instance inverse interval
328:320    keyframe base                 0 to 511
338:329    keyframe count                2 to 512, other values in section 4
362:339    tag                           returned unchanged
383:363    reserved                      ignored
=========  ============================  =======================================

Keyframe record
---------------

A keyframe record is 512 bits, laid out as follows.

=========  ==================
Bits       Field
=========  ==================
31:0       scale x
63:32      scale y
95:64      scale z
127:96     quaternion x
159:128    quaternion y
191:160    quaternion z
223:192    quaternion w
255:224    translation x
287:256    translation y
319:288    translation z
351:320    box minimum x
383:352    box minimum y
415:384    box minimum z
447:416    box maximum x
479:448    box maximum y
511:480    box maximum z
=========  ==================

Result word
-----------

The result word is laid out as follows.

=========  ============================  =======================================
Bits       Field                         Note
=========  ============================  =======================================
23:0       tag                           from the job
24         hit                           1 when the ray meets the box
31:25      zero
63:32      entry distance tnear          never NaN, at least +0
95:64      object-space origin x
127:96     object-space origin y
159:128    object-space origin z
191:160    object-space direction x
223:192    object-space direction y
255:224    object-space direction z
=========  ============================  =======================================

Chain beats
-----------

A packet is a header beat (cfg_in_sop = 1) followed by data beats
(cfg_in_sop = 0). The header is laid out as follows.

=========  ============================  =======================================
Bits       Field                         Note
=========  ============================  =======================================
5:0        hop count                     0 to 63
6          broadcast
7          ignored
11:8       opcode                        1 keyframe write, 2 tile enable
20:12      keyframe address              0 to 511, keyframe write only
31:21      ignored
43:32      tile-enable mask              bit t enables tile t, tile enable only
63:44      ignored
=========  ============================  =======================================

A keyframe write is the header and 8 data beats, and data beat k (k = 0 to 7)
carries record bits 64k + 63 to 64k. A tile enable is the header alone. Other
opcodes have no defined data.

Keyframe index
==============

The index unit chooses the two keyframes of a job and the fraction between
them. Its rules are as follows, with the arithmetic of section 11.

1. d = ADD(time, -start), the difference with one rounding.
2. u = MUL(d, inverse interval).
3. The count n is the count field, except that a count below 2 is taken as 2
   and a count above 512 is taken as 512 (out of range).
4. If u is NaN or u <= 0 (-0 included), u is replaced by +0. If u > n - 1,
   u is replaced by n - 1 (exact in binary32).
5. i = min(floor(u), n - 2) and f = u - i, which is exact and lies in [0, 1].
6. The first keyframe address is a = (base + i) mod 512. Record 0 is keyframe
   a and record 1 is keyframe (a + 1) mod 512.

The cases that follow from these rules are listed below.

===================================================  =======================================
Job                                                  Outcome
===================================================  =======================================
time, start or inverse interval NaN                  u = +0, i = 0, f = +0
time before start, inverse interval > 0              u = +0, i = 0, f = +0
time after start, inverse interval < 0               u = +0, i = 0, f = +0
inverse interval 0                                   u = +0, i = 0, f = +0
time before start, inverse interval < 0              u >= +0, clamped as any other u
time - start beyond the binary32 range               infinite, then clamped as any other u
time equal to start, inverse interval infinite       0 times infinity is NaN, so u = +0
time at or after the last keyframe                   i = n - 2, f = 1.0
u an integer k below n - 1                           i = k, f = +0
count 0 or 1                                         as count 2
count 513 to 1023                                    as count 512
base + i or base + i + 1 beyond 511                  the address wraps to 0
subnormal time, start or inverse interval            taken as a zero of its sign
===================================================  =======================================

Configuration chain
===================

Forwarding
----------

Each copy decides the fate of a packet at its header, and the packet's data
beats follow that decision. The decisions are listed below.

======================  ==============  ===========================================
Header                  Consumed        Forwarded
======================  ==============  ===========================================
broadcast = 1           yes             unchanged, hop count included
broadcast = 0, hop = 0  yes             no
broadcast = 0, hop > 0  no              with the hop count decremented by one
======================  ==============  ===========================================

A packet with hop count h and broadcast 0 is consumed by the copy h positions
down the chain. A forwarded beat that is on cfg_in in cycle c is on cfg_out in
cycle c + 3 with its sop bit, and a beat that is not forwarded leaves
cfg_out_valid low in that cycle. Gaps between the beats of a packet are
allowed and are forwarded as they arrive.

Consumed packets
----------------

A consumed keyframe write collects exactly 8 data beats, and the record is
written when the eighth arrives. Data beats after the eighth and before the
next header are ignored. A new header or a reset before the eighth beat
discards the write, and nothing is written. When the eighth data beat is on
cfg_in in cycle c, the record is in the store by the end of cycle c + 3, and
both SRAMs of the bank are written in one cycle, so a record is never written
in part.

A consumed tile enable loads the 12-bit mask from its header. Data beats after
it are ignored. The new mask applies to every lane load from cycle c + 2 on,
where c is the cycle in which the header is on cfg_in.

A consumed packet with an opcode other than 1 or 2 is ignored with its data
beats. A data beat that arrives with no open packet, for example the first
beats after a reset, is dropped and not forwarded.

The mask is 0xFFF after reset, so every tile is enabled.

Keyframe writes and job reads
=============================

A job sees a keyframe write whose last beat is on cfg_in at least 16 cycles
before the job is accepted. That is, if the eighth data beat is on cfg_in in
cycle c and the job is transferred at the edge that ends cycle j, with
j >= c + 16, the job reads the new record. For a later write it is free
whether the job sees it, and the choice is made for each of the job's two
records on its own. A job whose two records both change may therefore return
any of the four combinations of old and new records, and each combination
gives the result that the reference model computes for it.

Software must not rewrite records that jobs in flight may read. An instance's
keyframes are changed by writing new records and then changing the base in
its jobs.

A keyframe write and a job read that meet at the store in one cycle are
served write first, and the read follows in the next cycle. Two writes to one
address take effect in chain order, so the later one stays. The store is not
reset and its contents after power-up are undefined, so a job that reads a
record never written returns an undefined result.

Results
=======

Every accepted job gives exactly one result, unless a reset discards it.
Results leave in no fixed order, and the receiver matches them to jobs by
tag. The block neither checks nor uses the tag. When two tiles complete a
result in the same cycle, the collector takes them in round-robin order, and
which leaves first is free. Each of the two leaves exactly once.

While res_ready is low, results wait in the result FIFO and then in the tiles'
result buffers. A tile with both result entries reserved starts no job, its
input slots stay full and the lanes stop sending to it, so the index unit and
the job input fill and job_ready falls. No job or result is lost, and traffic
resumes when res_ready rises.

Tile enables
============

A lane is loaded with a job only if at least one of its three tiles is
enabled, and the job goes to one of the tiles that were enabled when the lane
was loaded. A mask change therefore affects jobs loaded into lanes after it
applies. A tile that is disabled receives no job from a later load, finishes
the jobs it holds and the job a lane had already chosen for it, returns their
results and then stays idle. A tile that is enabled takes jobs from the next
load on.

If the three tiles of one lane are all disabled, that lane is not loaded, and
the other lanes carry every job. The sustained rate falls to one job per frame
for each enabled tile.

If every tile is disabled, no lane is loaded. Jobs already in lanes and tiles
complete and return their results. The index unit and the job input fill, and
job_ready falls. The jobs held there continue when a tile is enabled again, and
none is lost.

Reset
=====

Reset sequence
--------------

rst_n is synchronous and active low, and it resets the whole block, which is
one clock domain. Cycle n is the clock period that ends at rising edge n + 1.
If rst_n is low during cycles a to b, that is sampled low at the edges that
end those cycles, the block behaves as listed below.

========================================================  ====================
Event                                                     Cycles
========================================================  ====================
Hub logic in reset                                        a + 1 to b + 9
job_ready, res_valid and cfg_out_valid held low           a + 1 to b + 9
Tiles in reset                                            a + 2 to b + 7
First cycle in which a job or a chain beat is accepted    b + 10
========================================================  ====================

A pulse of one cycle (a = b) is the shortest reset. A low pulse that covers no
rising edge has no effect.

State after reset
-----------------

Reset discards everything in flight: the jobs in the job input, the index
unit, the lanes and the tiles, the results in the tiles and the result FIFO,
the chain beats in the chain registers and any partly received packet. After
reset each tile has two credits and no result, and the tile-enable mask is
0xFFF. The keyframe store keeps its contents.

Transfers at the edge that ends cycle a still take place. A result
transferred there is delivered. A job accepted there is discarded with the
others. No result appears after the reset for a job accepted before it.

On the chain, a beat that is on cfg_in in cycle a - 3 or earlier is forwarded
and acted on as usual. A beat in cycles a - 2 to a is not forwarded, and
whether it is acted on is free. Beats in cycles a + 1 to b + 9 are ignored. A
keyframe write whose eighth beat is on cfg_in in
cycle c is written if rst_n is sampled high at the edges that end cycles c,
c + 1 and c + 2. If rst_n is sampled low at one of those edges, whether the
record is written is free, but it is written whole or not at all.

Access after reset
------------------

job_ready is high in cycle b + 10, and a job offered then is accepted
at the edge that ends cycle b + 10. A chain beat on cfg_in in cycle b + 10 is
taken. res_valid rises only for a job accepted after the reset. A reset of an
upstream copy reaches this copy only as missing beats, and a packet that it
cut is discarded here at the next header.

Scan
====

The block is fully scanned. Chain k runs from scan_in[k] to scan_out[k].
Chains 16t to 16t + 15 lie inside tile t (t = 0 to 11), and chains 192 to 223
hold the top's flops. No chain holds more than 500 flops, and the stitched
lengths are reported with the netlist. While scan_en is 1, the chains shift
at up to 100 MHz, every clock gate is open and the SRAMs are not written.
scan_en is 0 in functional operation. scan_in is then ignored, and scan_out
carries no defined value and must not be sampled.

If scan_en rises while jobs, results or chain packets are in flight, the
shift replaces the contents of every flop. Everything in flight is lost, the
tile-enable mask included, and the ports carry no defined values from the
first cycle with scan_en at 1 until reset holds job_ready, res_valid and
cfg_out_valid low. rst_n must therefore be low in the first cycle after
scan_en falls. A keyframe write whose eighth beat is on cfg_in in cycle c
would write the store at the edge that ends cycle c + 3, and it is not
written if scan_en is 1 in that cycle. A packet that is partly received when
scan_en rises is lost.

In the cycles after scan_en falls, the flops still hold the shifted data
until the reset takes hold. A write request among that data can write the
store, so the store keeps its contents through a scan test only if the data
shifted in last leaves the write requests clear.

Arithmetic special cases
========================

Operations
----------

Every result is bit-exact against the reference model. The reals follow IEEE
binary32 with round to nearest even, and every subnormal operand is taken as a
zero of its sign before anything else. The results of the special cases of
each operation are listed below. NaN means the canonical quiet NaN
0x7FC00000.

=====================================================  ===================================
Case                                                   Result
=====================================================  ===================================
FMA, MUL or ADD with a NaN operand                     NaN
infinity times zero, in FMA or MUL                     NaN
infinite product plus infinity of the other sign       NaN
infinite product plus any other addend                 infinity with the product's sign
finite product plus infinite addend                    the addend
sum exactly zero                                       +0
sum exactly zero, product and addend both -0           -0
MUL with a zero product                                zero with the product's sign
rounded magnitude below 2^-126                         zero with the exact result's sign
rounded exponent above 127                             infinity with the exact result's sign
MIN or MAX with one NaN operand                        the other operand
MIN or MAX with two NaN operands                       NaN
MIN and MAX of -0 and +0                               -0 and +0
CMPLE with a NaN operand                               +0.0
CMPLE of -0 and +0, either order                       1.0
RCP of +0 or -0                                        +inf or -inf
RCP of +inf or -inf                                    +0 or -0
RCP with a result below 2^-126                         zero with the operand's sign
RSQRT of +0                                            +inf
RSQRT of -0                                            -inf
RSQRT of +inf                                          +0
RSQRT of a negative operand, -inf included             NaN
RCP or RSQRT of NaN                                    NaN
=====================================================  ===================================

Job results
-----------

The operation order of the computation is fixed, as the Munising-MIU
specification, section 4.4, describes. The rotation is built from the raw
blended quaternion as R = I + (2 / n2) A, with n2 its sum of squares and A
quadratic in its components, so the quaternion is never normalized on its own.
The cases below follow from this order. A slab is NaN on an axis when both of
its bounds are NaN, and MIN and MAX drop a single NaN bound.

=====================================================  =====================================================
Input                                                  Result
=====================================================  =====================================================
every slab NaN                                         tnear = +0, tfar = tmax, hit = 1 when tmax >= 0
origin or translation component NaN                    o' NaN in every component, every slab NaN
origin or translation component infinite               o' NaN or infinite in every component
direction component NaN                                d' NaN in every component, every slab NaN
direction component infinite                           d' NaN or infinite in every component
quaternion's sum of squares zero after flushing        RSQRT gives +inf, o' and d' NaN in every component
quaternion's sum of squares infinite                   RSQRT gives +0, infinite rotation terms give NaN
blended scale component zero                           that axis of o' and d' NaN or infinite
blended scale component infinite                       that axis of o' and d' a zero, as for a
                                                       zero component of d'
zero component of d', origin inside that slab          the axis does not limit the interval
zero component of d', origin outside that slab         miss
zero component of d', origin on a boundary plane       both bounds take the infinite one, miss
tmax NaN                                               tmax does not limit the interval
tmax +0 or -0, origin inside the box                   hit, tnear = +0
tmax negative                                          miss
box minimum above maximum on an axis                   the axis works as if the two were exchanged
box minimum or maximum NaN on an axis                  both slab bounds of that axis take the other one
NaN or infinite component in either record             the blended component is NaN or infinite,
                                                       also at f = 0 and f = 1
f = 1.0                                                blend gives v0 + (v1 - v0), which may differ
                                                       from v1 in the last place
=====================================================  =====================================================

The hit bit is 1 exactly when CMPLE(tnear, tfar) returns 1.0, so a NaN tfar
gives a miss. tnear can be +inf, which is a miss unless tfar is +inf as well.

A ray whose slab is NaN on every axis, for example one with a NaN origin,
therefore reports tnear = +0 and a hit whenever tmax >= 0, -0 included. This
is the defined result. It follows from MIN and MAX dropping NaN, which keeps a
slab that is NaN on one axis from hiding the box on the others.

Requests that meet
==================

The outcome wherever two requests meet on one resource is listed below.

=================================================  ===================================================
Requests                                           Outcome
=================================================  ===================================================
keyframe write and job read in one cycle           write first, read one cycle later
keyframe write and a job in flight on its record   seen if 16 cycles apart (section 6), else free
two keyframe writes to one address                 the later one in chain order stays
mask change and a job already in a lane            the job keeps the tiles captured at its load
tile disabled while it holds jobs                  they complete and return, no later job
two tiles complete in one cycle                    round-robin, order free, each result once
two lanes empty for the next job                   a lane with an enabled tile that holds no job
                                                   first, round-robin within each group
                                                   (Munising-MIU specification, section 3.3)
several of a lane's enabled tiles with a credit    a tile that holds no job first, then the most
                                                   credits, then the lowest index (Munising-MIU
                                                   specification, section 3.3)
reset and traffic in flight                        all discarded, the store kept (section 9.2)
reset and a transfer at the same edge              the transfer completes, then reset discards the job
reset and a transfer in cycle b + 10               job and chain beat taken, the job's result returned
reset and a keyframe write                         section 9.2
rst_n low between two rising edges                 no effect
scan_en and traffic in flight                      all lost, no store write during shift (section 10)
=================================================  ===================================================
