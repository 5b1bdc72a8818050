# Register inputs and clock gate enables whose next-state function the RTL patch changes. Written from the
# report of scripts/eco_patch.py on the points that eqcheck lists between the synthesized netlists of 1.0 and of
# the patched RTL (make eco-patch-check); the ECO stage must find exactly these.
ECO changed clockgate$_180/ENA
ECO changed clockgate$_181/ENA
ECO changed clockgate$_182/ENA
ECO changed clockgate$_183/ENA
ECO changed clockgate$_184/ENA
ECO changed clockgate$_185/ENA
ECO changed clockgate$_186/ENA
ECO changed clockgate$_187/ENA
ECO changed clockgate$_188/ENA
ECO changed clockgate$_189/ENA
ECO changed clockgate$_190/ENA
ECO changed clockgate$_199/ENA
ECO changed clockgate$_200/ENA
ECO changed clockgate$_23/ENA
ECO changed clockgate$_24/ENA
ECO changed clockgate$_25/ENA
ECO changed clockgate$_26/ENA
ECO changed clockgate$_34/ENA
ECO changed clockgate$_35/ENA
ECO changed clockgate$_36/ENA
ECO changed u_link_fsm.partner_deskew_done/D
ECO changed u_link_fsm.partner_locked/D
ECO changed u_link_fsm.partner_test_done/D
ECO changed u_link_fsm.send/D
ECO changed u_link_fsm.state[0]/D
ECO changed u_link_fsm.state[1]/D
ECO changed u_link_fsm.status_unrepairable/D
ECO changed u_link_fsm.timer[0]/D
ECO changed u_link_fsm.timer[1]/D
ECO changed u_link_fsm.timer[2]/D
ECO changed u_link_fsm.timer[3]/D
ECO changed u_link_fsm.timer[4]/D
ECO changed u_link_fsm.timer[5]/D
ECO changed u_link_fsm.timer[6]/D
ECO changed u_link_fsm.timer[7]/D
ECO changed u_link_fsm.timer[8]/D
ECO changed u_link_fsm.timer[9]/D
ECO changed u_module_regs.retrain_request/D
