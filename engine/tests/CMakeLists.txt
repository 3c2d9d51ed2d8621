# Engine unit tests

foreach(name readers rules changes)
  add_executable(test_${name} test_${name}.cpp)
  target_link_libraries(test_${name} PRIVATE pdnaug_core)
  target_compile_definitions(test_${name} PRIVATE PDNAUG_CASES="${PROJECT_SOURCE_DIR}/tests/cases/engine_db"
    PDNAUG_KIT="${PROJECT_SOURCE_DIR}/kit/sg13g2_rules.tcl")
  add_test(NAME unit_${name} COMMAND test_${name})
  set_tests_properties(unit_${name} PROPERTIES LABELS unit TIMEOUT 120)
endforeach()

# Every other NAME_test.cpp here is a test program of its own
file(GLOB other_tests CONFIGURE_DEPENDS ${CMAKE_CURRENT_SOURCE_DIR}/*_test.cpp)
foreach(source IN LISTS other_tests)
  get_filename_component(name ${source} NAME_WE)
  add_executable(unit_${name} ${source})
  target_link_libraries(unit_${name} PRIVATE pdnaug_core)
  target_compile_definitions(unit_${name} PRIVATE PDNAUG_CASES="${PROJECT_SOURCE_DIR}/tests/cases")
  add_test(NAME unit_${name} COMMAND unit_${name})
  set_tests_properties(unit_${name} PROPERTIES LABELS unit TIMEOUT 300)
endforeach()

# The shell itself
add_test(NAME unit_shell_version COMMAND pdnaug -version)
set_tests_properties(unit_shell_version PROPERTIES LABELS unit PASS_REGULAR_EXPRESSION "^pdnaug [0-9.]+")
add_test(NAME unit_shell_exit
  COMMAND ${CMAKE_COMMAND} -DPDNAUG=$<TARGET_FILE:pdnaug>
    -DSCRIPT=${PROJECT_SOURCE_DIR}/tests/cases/engine_db/fails.tcl -P ${CMAKE_CURRENT_SOURCE_DIR}/shell_exit.cmake)
set_tests_properties(unit_shell_exit PROPERTIES LABELS unit TIMEOUT 60)
