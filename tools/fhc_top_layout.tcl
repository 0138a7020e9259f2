# ============================================================================
# fhc_top_layout.tcl
# Layout tool settings of the top
# ============================================================================

# No cures of nets that neighbours may throw: on nets into and over the
# slices they added about 5,800 buffers at global route, and no sign-off
# limit asks for them.
set_signoff_parts -noise_cures 0
