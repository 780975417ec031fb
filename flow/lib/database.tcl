# Stage databases under build/<level>/

proc stage_path {name} {
  return $::env(BUILD_DIR)/$name.odb
}

proc save_stage {name} {
  file mkdir $::env(BUILD_DIR)
  write_db [stage_path $name]
  puts "saved [stage_path $name]"
}
