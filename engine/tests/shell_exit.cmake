# Run pdnaug on a script that fails and check its exit code and message

message(STATUS "running ${PDNAUG} ${SCRIPT}")
execute_process(
  COMMAND "${PDNAUG}" "${SCRIPT}" extra_argument
  RESULT_VARIABLE status
  OUTPUT_VARIABLE output
  ERROR_VARIABLE errors
  TIMEOUT 60)

message(STATUS "exit code ${status}")
if(NOT status STREQUAL "1")
  message(FATAL_ERROR "FAIL expected exit code 1, got '${status}'")
endif()
if(NOT errors MATCHES "read_def: no technology LEF is loaded")
  message(FATAL_ERROR "FAIL the error is not on stderr: '${errors}'")
endif()
if(NOT output MATCHES "before the error" OR output MATCHES "after the error")
  message(FATAL_ERROR "FAIL the script did not stop at the error: '${output}'")
endif()
message(STATUS "PASS a failing script ends pdnaug with exit code 1 and its message on stderr")
