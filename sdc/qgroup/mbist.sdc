# The MBIST controller switches the memory test muxes itself and no port marks a memory test, so the mbist
# mode runs with the functional settings and is timed as func.
source [file join [file dirname [info script]] func.sdc]
