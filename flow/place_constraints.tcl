# Functional constraints after the scan stitch

# The placement steps load the constraints written at the floorplan, before the lockup latches and the port
# buffers existed, so the set is read again here: repair and the placement report then time the new cells as the
# later stages and sign-off do.
source [file join [file dirname [info script]] sdc func.sdc]
