# ============================================================================
# fhc_top_eco.tcl
# A1 metal change of the top: gid squash under root squash
# ============================================================================

# gid_select = all_squash || (root_squash && gid == 0), from the S3
# registers of the permission cache. Their bits are named by position in the
# packed structures: request_fields_t holds gid at 79:48, and perm_entry_t
# holds root_squash at 8 and all_squash at 9. The registers have only QN.

# Patch inputs as {signal register pin}
set eco_inputs {
    {all_n      u_permission_cache.s3_entry_q[9]*   QN}
    {root_n     u_permission_cache.s3_entry_q[8]*   QN}
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend eco_inputs [list gid${bit}_n "u_permission_cache.s3_fields_q\[[expr {48 + $bit}]\]*" QN]
}

# Patch gates as {signal master {pin signal ...}}, each after its inputs.
# Eight NAND4 give the OR of each nibble and two NOR4 the zero detect of
# each half word.
set eco_gates {}
for {set nibble 0} {$nibble < 8} {incr nibble} {
    set base [expr {4 * $nibble}]
    lappend eco_gates [list nibble$nibble NAND4xp75_ASAP7_75t_R \
        [list A gid${base}_n B gid[expr {$base + 1}]_n C gid[expr {$base + 2}]_n D gid[expr {$base + 3}]_n]]
}
lappend eco_gates \
    {zero_low   NOR4xp75_ASAP7_75t_R   {A nibble0 B nibble1 C nibble2 D nibble3}} \
    {zero_high  NOR4xp75_ASAP7_75t_R   {A nibble4 B nibble5 C nibble6 D nibble7}} \
    {root       INVx2_ASAP7_75t_R      {A root_n}} \
    {squash_n   NAND3x1_ASAP7_75t_R    {A root B zero_low C zero_high}} \
    {select     NAND2x1_ASAP7_75t_R    {A all_n B squash_n}} \
    {select_n   INVx2_ASAP7_75t_R      {A select}}

# Signals that may replace a net of the old logic. The layout decides which
# polarity its select logic reads; a gate that feeds no chosen output is
# left spare.
set eco_outputs {select select_n}

# Patch inputs held in a quarter of the random vectors: gid 0 under root
# squash without all squash, which random words alone almost never give.
set eco_case {all_n 1 root_n 0}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend eco_case gid${bit}_n 1
}

# Patch inputs read a buffer of the repair where their register feeds one
set eco_buffered_inputs  1
