read_db $::env(DATABASE)
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Rows/unithd false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Blockages/Placement true} \
  $::env(PICTURE)
