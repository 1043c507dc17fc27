# u_bank3 loses its place
[$block findInst u_core.u_engine.u_bank3.u_macro] setPlacementStatus NONE
