# ASAP7 views and parasitics

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_flavours [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : {L R}}]
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]

# read the technology and cell LEFs once a session
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# silence the kit's known Liberty mismatches
# The RVT fast view of the simple cells lacks a few arcs that its slow view
# has (STA-1111), and some output pins carry timing groups (STA-1212).
suppress_message STA 1111
suppress_message STA 1212

# read the slow and fast Liberty of each flavour
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
define_corners {*}$corners
foreach corner $corners {
  foreach vt $vt_flavours {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
}

# read the macro views, typical-only ones at every corner
if {[info exists ::env(MACRO_LIBS)]} {
  foreach corner $corners {
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}
foreach corner $corners {
  if {[info exists ::env(MACRO_LIBS_$corner)]} {
    foreach lib $::env(MACRO_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Both need a design, which a session that starts from a netlist has only
# after linking it, and which its floorplan step does not use.
if {[ord::get_db_block] ne "NULL"} {
  # keep repair off cells without a scan twin or with narrow pins
  # DFFHQx4 has no scan twin, SDFL flops sample on the falling edge, and
  # the xp cells are the platform's own exclusions for congestion.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

  # set wire parasitics from the platform's correlation
  source $platform_dir/setRC.tcl
}
