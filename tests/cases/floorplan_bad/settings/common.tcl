# Settings of a layout that breaks the plan

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [lmap master {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64} { format %s/lef/%s.lef $platform_dir $master }]

# Signals reach M8
set signal_layers M2-M8
