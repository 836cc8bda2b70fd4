ffe7104037fed1f65277230b48a9e41761033e40e79a637bc1b404b2ac073946  build/flow/final/lunette_dsk.def
3b7cb004b4bcdd9e3f055f5470fba953c3c98ea176bb5a97fb2d3f271d8097d2  build/eco1/flow/final/lunette_dsk.def
