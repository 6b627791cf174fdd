# -----------------------------------------------------------------------------
# change.txt  Gates and moved inputs of revision 1.3
# -----------------------------------------------------------------------------

# Nets are those of revision 1.2's synthesized netlist, which its layout
# keeps. u_reset._03_ and _17_ are the QN of the synchronized blocked level
# and of the reset root, u_cfg_port._034_, _072_ and _069_ those of the
# synchronized notice, the blocked level and state[0].
#
#   root_held = blocked_sync | reset_root
#   port_busy = blocked | notice_sync | ack_sync
#   port_free = !port_busy
#   load_hold = blocked | state[0] & notice_sync

# gate  net                   kind     input pins and nets
gate    u_reset.root_held     NAND2x1  A u_reset._03_ B u_reset._17_
gate    u_cfg_port.port_busy  NAND2x1  A u_cfg_port._190_ B u_cfg_port._034_
gate    u_cfg_port.port_free  INVx2    A u_cfg_port.port_busy
gate    u_cfg_port.load_hold  OAI22x1  A1 u_cfg_port._072_ A2 u_cfg_port._072_ B1 u_cfg_port._069_ B2 u_cfg_port._034_

# move  cell                  kind     pin  net before         net after
move    u_reset._37_          AND2x2   B    u_reset._18_       u_reset.root_held
move    u_cfg_port._487_      AO32x1   A2   u_cfg_port._190_   u_cfg_port.port_free
move    u_cfg_port._491_      AO32x1   A1   u_cfg_port._190_   u_cfg_port.port_free
move    u_cfg_port._398_      OA211x2  C    u_cfg_port._191_   u_cfg_port.port_busy
move    u_cfg_port._391_      OR2x2    A    _0964_             u_cfg_port.load_hold
