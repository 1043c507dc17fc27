# the array supply of u_bank2 comes off VDD
[[$block findInst u_core.u_engine.u_bank2.u_macro] findITerm VDDARRAY!] disconnect
