# Power grid settings, widths and pitches in microns
#
# The compact outline keeps release 2.2's pitches. The M5 and M6 straps at 5.4 um (20 rows) feed
# every row within 2.7 um; release 2.2 dropped 1.15% of the supply at them, against the 3% limit,
# and the compact outline draws the same power from 10% less area, about 1.3% by that ratio;
# sign-off measured 0.97% on the compact outline's first routed layout (run z1).
# A wider pitch would give back few tracks: global routing of the compact outline's first layouts
# used 19.6% of the tracks with no overflow. The M9 straps stay at 10.8 um, two to a pair of M8
# straps, as the block's supply pins.

# cell rails on M1 and M2
set rail_width 0.018

# core straps: M5 runs north over the rows and across the SRAMs' M4 supply pins, M6 east
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4

# upper mesh: M7 ties M6 to the M8 and M9 mesh, and the M9 straps are the block's supply pins.
# M7 and M8 run at the M6 pitch, so that an SRAM's current leaves the M6 straps within a few
# microns. Sign-off takes M8 and M9 at the resistance per square of M7, and they carry no signals.
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 5.4
set m8_width 1.6
set m8_spacing 1.1
set m8_pitch 5.4
set m9_width 1.6
set m9_spacing 1.1
set m9_pitch 10.8

# SRAM straps: M5 at half the core pitch over every SRAM, because a register file draws 14 mA
# through its thin M4 supply pins, more than one core strap to a net can take
set memory_m5_width 0.12
set memory_m5_spacing 0.072
set memory_m5_pitch 2.7

# The SRAM grid's halo (left, bottom, right, top) is half the placement halo above and below,
# so that the core's M5 straps still reach the rails of the rows that end at the placement halo.
set memory_halo {2.0 1.0 2.0 1.0}

# Via arrays between M6 and M7 and between M8 and M9 are spread out, because the
# generator's default cut spacing breaks the kit's rules on those layers.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# M8 and M9 resistance in kilohms per micron of minimum-width wire, which the kit's layer data lacks
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
