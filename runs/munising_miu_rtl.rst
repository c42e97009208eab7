=======================================
munising_miu: the RTL comparison's miss
=======================================

Sign-off pass 3 found 6,119 of the top's 12,258 registers with next states
that differ from the RTL, 256 SRAM inputs that differ, 95 RTL registers and
80 netlist registers without a partner::

  fail registers: 6119 of 12258 registers' next states differ from the RTL:
       u_cfg_decoder.record_q[1][0], u_cfg_decoder.record_q[1][10], ...
  note: 95 registers of the RTL have no partner: u_kf_store.swap_q[3], ...
  note: 80 registers of the final netlist have no partner: _61256_, ...,
        u_cfg_decoder.record_q[0][100] and 75 more

The equivalence check of the final netlist against the synthesised one
passes, and the bench passes on both netlists.

1. Cause
========

Synthesis names four of the top's unpacked arrays after memory words that
differ from the RTL's elements. The frontend reads them as memories, and the
memory pass widens each by a factor of four before it maps them to flops::

  Widening base width of memory u_cfg_decoder.record_q ... by factor 4

The flops then take the widened word's name, so a netlist register names a
different RTL element than the one it holds. The table below gives the
mapping that was read from the synthesis log and the netlist.

=========================  ===========================  ============================
Array                      Netlist register             RTL register
=========================  ===========================  ============================
u_cfg_decoder.record_q     record_q[w][b]               record_q[4w + b/64][b % 64]
u_dispatch.credit_q        credit_q[w][b]               credit_q[4w + b/2][b % 2]
u_kf_store.swap_q          swap_q[0][k]                 swap_q[k]
=========================  ===========================  ============================

The check pairs registers by name, so RTL record_q[1] met the netlist's
record_q[1][0..63], which holds RTL record_q[4]. The netlist's
record_q[1][192..255] is clocked by the gate whose enable is the eighth
beat (last_beat), which confirms that it holds RTL record_q[7]. The same
mismatch reaches the SRAM write data through the decoder's records.

The other unpaired registers have plain causes. _61256_ to _61259_ are
clones of the job input's head_pointer_q[1:0] and read_pointer_q[1:0] with
the same D nets, left unnamed where the memory pass moved the read
registers. dn_valid[3n + k] in the RTL is the register that the netlist
names u_dispatch.g_lane[n].valid_q[k]. u_kf_index.limit_q[27] was merged
into limit_q[29]. Everything that these registers feed (out_data_q, the
lane records, clamped_q) then counted as unmatched.

2. Evidence
===========

The RTL was compared with the synthesised netlist (1_synth.v, whose flop
names the final netlist keeps) in Yosys with equiv_make and equiv_simple.
Registers were cut by name with the mapping above, clock gates were taken
as enables, and the tiles and SRAMs became ports. 11,700 of 12,349 points
were proved, among them record_q (512 of 512), swap_q, credit_q, valid_q,
the four clones, out_data_q, the lane registers and clamped_q. A netlist
with one gate changed on purpose failed the same comparison.

The proof is not complete. product_sticky_q was proved with
product_carry_q[7:0] taken as 0, since synthesis removed those flops as
constant, and that constant was not proved. limit_q[7] and limit_q[31]
differ only in their unknown power-up value, which synthesis replaced by the
constant that they always load. The solver stalled on part of u_kf_index,
so 454 ray_q bits and the index arithmetic (product_sum_q, product_carry_q,
product_high_q, the exponent registers, count_q, base_q, even_row_q) were
not compared here.

3. Fix
======

Mapping the memories to flops right after elaboration, before the memory
pass widens them, keeps the RTL's element names. With ``proc; memory_collect; memory_map`` after the
hierarchy step of the top's synthesis, on a copy outside the flow, 85 of the
95 RTL-only names appeared in the netlist, 71 of the 80 netlist-only names
were gone, the same comparison passed with no name mapping, and the top had
39,029 cells against 38,781 (5,997.9 um2 against 5,998.2 um2). dn_valid and
limit_q[27] stay unpaired. The same commands also changed the tile's
netlist (tag_q in miu_tile_tx), so they belong under a setting of the top's
synthesis alone.

The change reruns the whole top, from synthesis to sign-off, and is left for
the top's next pass. Sign-off was not run on the candidate netlist, so it is
not known whether the check then passes with dn_valid and limit_q[27]
unpaired.
