# ASAP7 cells kept out of every block

# Platform defaults, which a DONT_USE_CELLS on make's command line replaces
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# Banned by the kit update: SLVT flip-flops, latches and clock gates, and the
# fractional-drive inverters in every Vt (INVxp33 and INVxp67 fall under *xp*)
ASAP7_DONT_USE += DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
ASAP7_DONT_USE += ICG*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
ASAP7_DONT_USE += CKINVDCx5p33_ASAP7_75t_* CKINVDCx6p67_ASAP7_75t_* CKINVDCx9p33_ASAP7_75t_*

# No scan twin
ASAP7_DONT_USE += DFFHQx4_ASAP7_75t_*
