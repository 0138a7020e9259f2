# ============================================================================
# fhc_slice_eco.tcl
# A1 metal change of the slice: lookup ready threshold
# ============================================================================

# lookup_ready = (tracker_free_count > 2) && lookup_open_q. The registers
# have only QN, so the compare reads inverted count bits:
#   count > 2 = count[4] | count[3] | count[2] | (count[1] & count[0])

# Patch inputs as {signal register pin}
set eco_inputs {
    {count0_n   u_tracker.free_count_q[0]*   QN}
    {count1_n   u_tracker.free_count_q[1]*   QN}
    {count2_n   u_tracker.free_count_q[2]*   QN}
    {count3_n   u_tracker.free_count_q[3]*   QN}
    {count4_n   u_tracker.free_count_q[4]*   QN}
    {open_n     lookup_open_q*               QN}
}

# Patch gates as {signal master {pin signal ...}}, each after its inputs
set eco_gates {
    {low_pair   NOR2x1_ASAP7_75t_R   {A count0_n B count1_n}}
    {high_any   NAND3x1_ASAP7_75t_R  {A count2_n B count3_n C count4_n}}
    {short      NOR2x1_ASAP7_75t_R   {A high_any B low_pair}}
    {ready      NOR2x1_ASAP7_75t_R   {A open_n B short}}
}

# Signals that may replace a net of the old logic
set eco_outputs {ready}

# Patch inputs held in a quarter of the random vectors, so that the change
# is met; counts of 1 and 2 are common enough without.
set eco_case {}

# Patch inputs read their registers directly
set eco_buffered_inputs  0
