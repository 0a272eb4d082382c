# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode at 100 MHz for sign-off
# ----------------------------------------------------------------------------

set rxdf_mode shift
source [file join [file dirname [info script]] rxdf.sdc]
