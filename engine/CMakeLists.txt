# pdnaug engine

find_package(TCL 8.6 REQUIRED)
find_package(Eigen3 3.3 REQUIRED NO_MODULE)
find_package(Boost 1.71 REQUIRED CONFIG COMPONENTS headers)
find_package(Threads REQUIRED)

# Pick up every source so that new files need no edit here
file(GLOB engine_sources CONFIGURE_DEPENDS ${CMAKE_CURRENT_SOURCE_DIR}/src/*.cpp)
list(REMOVE_ITEM engine_sources ${CMAKE_CURRENT_SOURCE_DIR}/src/main.cpp)

add_library(pdnaug_core STATIC ${engine_sources})
target_include_directories(pdnaug_core PUBLIC ${CMAKE_CURRENT_SOURCE_DIR}/src ${TCL_INCLUDE_PATH})
target_link_libraries(pdnaug_core PUBLIC ${TCL_LIBRARY} Eigen3::Eigen Boost::headers Threads::Threads)
target_compile_options(pdnaug_core PUBLIC -Wall -Wextra)

# Build without the grid commands until their source is in the tree
if(EXISTS ${CMAKE_CURRENT_SOURCE_DIR}/src/grid_commands.cpp)
  target_compile_definitions(pdnaug_core PUBLIC PDNAUG_HAVE_GRID_COMMANDS=1)
endif()

add_executable(pdnaug src/main.cpp)
target_link_libraries(pdnaug PRIVATE pdnaug_core)
set_target_properties(pdnaug PROPERTIES RUNTIME_OUTPUT_DIRECTORY ${PROJECT_BINARY_DIR})

add_subdirectory(tests)
