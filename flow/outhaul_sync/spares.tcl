# SPARE FUNCTIONS
# Spare masters that serve each function of a change in metal only, with the function's
# pins on theirs and the pins that a substitute ties.
set spare_functions {
    nand2 {{sg13g2_nand2_1 {A A B B Y Y} {}} {sg13g2_o21ai_1 {A A1 B B1 Y Y} {A2 low}}}
    nor2  {{sg13g2_nor2_1 {A A B B Y Y} {}} {sg13g2_a21oi_1 {A A1 B B1 Y Y} {A2 high}}}
    aoi21 {{sg13g2_a21oi_1 {A1 A1 A2 A2 B1 B1 Y Y} {}}}
    oai21 {{sg13g2_o21ai_1 {A1 A1 A2 A2 B1 B1 Y Y} {}}}
    buf   {{sg13g2_buf_2 {A A X X} {}}}
    inv   {{sg13g2_inv_1 {A A Y Y} {}} {sg13g2_nand2_1 {A A Y Y} {B high}} {sg13g2_nor2_1 {A A Y Y} {B low}}}
    mux2  {{sg13g2_mux2_1 {A0 A0 A1 A1 S S X X} {}}}
    flop  {{sg13g2_sdfrbp_1 {D D RESET_B RESET_B Q Q Q_N Q_N} {}}}
}
set spare_fixed_pins {CLK SCE SCD}              ;# kept on the clock tree and the chains
