# Engine unit tests

foreach(name readers rules changes)
  add_executable(test_${name} test_${name}.cpp)
  target_link_libraries(test_${name} PRIVATE pdnaug_core)
  target_compile_definitions(test_${name} PRIVATE PDNAUG_CASES="${PROJECT_SOURCE_DIR}/tests/cases/engine_db"
    PDNAUG_KIT="${PROJECT_SOURCE_DIR}/kit/sg13g2_rules.tcl")
  add_test(NAME unit_${name} COMMAND test_${name})
  set_tests_properties(unit_${name} PROPERTIES LABELS unit TIMEOUT 120)
endforeach()
