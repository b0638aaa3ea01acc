# Wire models and cell bars, once the design is loaded
source $::env(PLATFORM)/setRC.tcl

# The scan flops may be resized, so only the kit's other bars and the
# low-enable scan flops stay out of repair.
set_dont_use [string map {SDF* SDFL*} $::env(DONT_USE)]

# Flops stay in the first Vt, as synthesis mapped them, so repair may
# resize them but not change their Vt.
set_dont_use {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}
