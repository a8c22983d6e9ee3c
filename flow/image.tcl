# Layout picture

# Read the views that the flow used
set lef_list [open $::env(IMAGE_LEFS)]
foreach lef [read $lef_list] {
  read_lef $lef
}
close $lef_list
read_def $::env(IMAGE_DEF)

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
puts "image: wrote $::env(IMAGE_PNG)"
