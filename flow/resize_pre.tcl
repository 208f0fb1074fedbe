# Before repair in placement

# Add the spare clusters while the rooms' blockages still mark where they
# may not go, then take the blockages off
source flow/spares.tcl
source flow/pin_band_off.tcl
