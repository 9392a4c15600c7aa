# Band partition, timing views

# Leave mode pins and drivers free
# One view per corner serves both top modes, and the view writer would count a port driver
# into every arc.
set ::ndc_band_views 1
source [file join [file dirname [info script]] ndc_band.func.sdc]
