# ASAP7 kit files and cell choices shared by every level and stage

set platform_dir $::env(PLATFORM_DIR)
set kit_lib_dir $platform_dir/lib/NLDM

# Liberty by corner
# Compressed kit files are read from the run-time copies that make unpacks into LIB_DIR.
set vt_flavours {L R SL}
set corner_tag [dict create slow SS fast FF typical TT]
set liberty [dict create slow {} fast {} typical {}]
dict for {corner tag} $corner_tag {
  foreach vt $vt_flavours {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $family _] kind date
      set name asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${date}.lib
      if {[file exists $kit_lib_dir/$name]} {
        dict lappend liberty $corner $kit_lib_dir/$name
      } else {
        dict lappend liberty $corner $::env(LIB_DIR)/$name
      }
    }
  }
}

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cell choices
# The kit bars its smallest drives to ease routing. Scan flops and clock gates stay out of mapping
# and repair because the netlist instantiates both on purpose.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# The kit's fast RVT view of its XOR, XNOR and half-adder cells comes from a later release whose
# arcs don't match the slow view (STA-1111), so those cells stay out of repair.
lappend dont_use XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R HA*_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set macro_halo 2.0
set site asap7sc7p5t
set row_height 0.27
