# ECO 1: NULL FOUND PER LANE, REVISION 2
# The change of eco/eco1 on the spares of release 1.5. Gates read base nets by the names
# of the release's routed netlist, which the base digest holds fixed. A spare flop keeps
# its clock and scan pins, so its Q stays on its chain and the logic reads Q_N or Q.
# The register write strobe of words 2 and 3 has little slack, so each new bit takes its
# own decode and reaches its flop through one mux. A lane's null found is gated beside
# the lane by its run flag, which crosses from the control logic through a buffer of its
# own, because its copies also drive the lane's ready and valid pins. The run flags reset
# to 1, so their flops hold the inverse, and a flop's output reads as "stopped".

set eco_gates {
    lane0_run       buf   {A near:_000020_ X new:lane0_stopped}
    lane0_found     nor2  {A near:_112219_ B new:lane0_stopped Y new:lane0_found}
    lane0_seen      flop  {D new:lane0_found RESET_B tree:_002845_ Q_N new:lane0_seen_n}
    lane1_run       buf   {A near:_000021_ X new:lane1_stopped}
    lane1_found     nor2  {A near:_112719_ B new:lane1_stopped Y new:lane1_found}
    lane1_seen      flop  {D new:lane1_found RESET_B tree:_002845_ Q_N new:lane1_seen_n}

    write2          nor2  {A _063826_ B tree:_072991_ Y new:write2}
    write3          nor2  {A _064096_ B tree:_072991_ Y new:write3}

    status3_set     nand2 {A new:status3_n B new:lane0_seen_n Y new:status3_set}
    status3_clear   oai21 {A1 new:status3_n A2 tree:u_control.u_control_regs.core_data[3] B1 new:lane0_seen_n Y new:status3_clear}
    status3_next    mux2  {A0 new:status3_set A1 new:status3_clear S new:write2 X new:status3_next}
    status3         flop  {D new:status3_next RESET_B tree:_002845_ Q new:status3 Q_N new:status3_n}
    status4_set     nand2 {A new:status4_n B new:lane1_seen_n Y new:status4_set}
    status4_clear   oai21 {A1 new:status4_n A2 tree:u_control.u_control_regs.core_data[4] B1 new:lane1_seen_n Y new:status4_clear}
    status4_next    mux2  {A0 new:status4_set A1 new:status4_clear S new:write2 X new:status4_next}
    status4         flop  {D new:status4_next RESET_B tree:_002845_ Q new:status4 Q_N new:status4_n}

    enable3_next    mux2  {A0 new:enable3 A1 tree:u_control.u_control_regs.core_data[3] S new:write3 X new:enable3_next}
    enable3         flop  {D new:enable3_next RESET_B tree:_002845_ Q new:enable3}
    enable4_next    mux2  {A0 new:enable4 A1 tree:u_control.u_control_regs.core_data[4] S new:write3 X new:enable4_next}
    enable4         flop  {D new:enable4_next RESET_B tree:_002845_ Q new:enable4}

    read3_enable_n  nand2 {A new:enable3 B _064097_ Y new:read3_enable_n}
    read3_kept_n    nand2 {A near:_064137_ B new:read3_enable_n Y new:read3_kept_n}
    read3_term      aoi21 {A1 new:status3 A2 _063827_ B1 new:read3_kept_n Y new:read3_term}
    read4_status_n  nand2 {A new:status4 B _063827_ Y new:read4_status_n}
    read4_enable_n  nand2 {A new:enable4 B _064097_ Y new:read4_enable_n}
    read4_any       nand2 {A new:read4_status_n B new:read4_enable_n Y new:read4_any}
    read4_kept_n    inv   {A near:_064797_ Y new:read4_kept_n}
    read4_term      aoi21 {A1 new:read4_any A2 net8431 B1 new:read4_kept_n Y new:read4_term}

    irq4_n          nand2 {A new:status4 B new:enable4 Y new:irq4_n}
    irq_kept_n      nand2 {A near:_051002_ B new:irq4_n Y new:irq_kept_n}
    irq_term        aoi21 {A1 new:status3 A2 new:enable3 B1 new:irq_kept_n Y new:irq_term}

    id1_kept_n      nand2 {A near:_064123_ B _064104_ Y new:id1_kept_n}
    id1_term        inv   {A new:id1_kept_n Y new:id1_term}
}

# READ MUX, INTERRUPT AND ID
# Bits 3 and 4 of IRQ_STATUS and IRQ_ENABLE join the low register terms of read data
# bits 3 and 4, with the word 2 and word 3 selects of bit 2. The ID's bit 0 loses the
# word 0 term, which bit 1 takes.
set eco_rewires {
    {_177667_ A  new:read3_term}
    {remap20748 C  new:read4_term}
    {_164532_ A1 new:irq_term}
    {_192593_ A  new:id1_term}
    {_204051_ A  high}
}
