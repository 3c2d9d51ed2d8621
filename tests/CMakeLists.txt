# pdnaug tests

# Test the engine built here, or the one given when it is not a target of this tree
set(PDNAUG_EXECUTABLE "${PROJECT_BINARY_DIR}/pdnaug" CACHE FILEPATH "pdnaug to test")
set(pdnaug_path "$<IF:$<TARGET_EXISTS:pdnaug>,$<TARGET_FILE:pdnaug>,${PDNAUG_EXECUTABLE}>")

set(engine_tests
  rail ladder mesh macro_pins
  em_redirect em_redirect_plan em_stack em_stack_plan em_fast_corner em_stock_via
  rules same_net coupling clock_budget clock_budget_floor reach reach_queries read_reach read_reach_fields read_reach_input read_reach_columns
  reach_keepout reach_vias reach_no_own_row
  change_list protect_list withdraw withdraw_boxes withdraw_boxes_range guarded_nets side_depth protect_depth cone_overlap
  bad_lef bad_def bad_power bad_budgets bad_coupling bad_changes
  patch_spacing far_side_stacks strap_pieces vertical_straps kinds_reach
  reach_charge reach_charge_rules reach_charge_pixels reach_charge_marks reach_charge_patches
  stack_enclosure minimum_cut_group window_short lift
  shadow_margin shadow_count zero_charge_start_shadow zero_charge_nearest zero_charge_addition_shadow
  owner_grid owner_grid_low owner_grid_swapped mesh_side_stacks plan_phases crossing_sides zero_charge_single_net)

foreach(name IN LISTS engine_tests)
  add_test(NAME engine_${name}
    COMMAND ${CMAKE_COMMAND}
      -DPDNAUG=${pdnaug_path}
      -DSCRIPT=${CMAKE_CURRENT_SOURCE_DIR}/engine/${name}.tcl
      -DWORK=${CMAKE_CURRENT_BINARY_DIR}/engine/${name}
      -P ${CMAKE_CURRENT_SOURCE_DIR}/engine/run_test.cmake)
  set_tests_properties(engine_${name} PROPERTIES LABELS engine TIMEOUT 700)
endforeach()
