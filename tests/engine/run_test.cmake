# Engine test runner

if(NOT PDNAUG OR NOT EXISTS "${PDNAUG}")
  message(FATAL_ERROR "FAIL pdnaug is not built (looked for '${PDNAUG}')")
endif()
if(NOT EXISTS "${SCRIPT}")
  message(FATAL_ERROR "FAIL missing test script ${SCRIPT}")
endif()

# Start from an empty work folder so that no earlier output is judged
file(REMOVE_RECURSE "${WORK}")
file(MAKE_DIRECTORY "${WORK}")

set(ENV{PDNAUG} "${PDNAUG}")
execute_process(
  COMMAND "${PDNAUG}" "${SCRIPT}"
  WORKING_DIRECTORY "${WORK}"
  RESULT_VARIABLE status
  OUTPUT_VARIABLE output
  ERROR_VARIABLE output
  ECHO_OUTPUT_VARIABLE
  ECHO_ERROR_VARIABLE
  TIMEOUT 600)

# A pass needs both a clean exit and the script's own closing PASS line
string(STRIP "${output}" output)
string(REGEX MATCH "[^\n]*$" last "${output}")
if(NOT status STREQUAL "0")
  message(FATAL_ERROR "FAIL pdnaug ended with '${status}'")
endif()
if(NOT last MATCHES "^PASS")
  message(FATAL_ERROR "FAIL the script did not end with PASS (last line: '${last}')")
endif()
