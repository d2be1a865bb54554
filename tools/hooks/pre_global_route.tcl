# NOISE CURES
# The router's repairs buffer resets, nets into the hardened tiles and wires over them against
# crosstalk, which no limit asks for. A build that sets NOISE_CURES = 0 leaves those cures out
# from global routing on; the setting is kept in the database for the later stages.
if {[info exists ::setting(NOISE_CURES)]} {
  set_signoff_parts -noise_cures $::setting(NOISE_CURES)
}
