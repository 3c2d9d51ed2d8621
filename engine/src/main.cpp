// pdnaug shell
#include <tcl.h>

#include <cstring>
#include <iostream>

#include "session.h"
#include "version.h"

namespace {

pdnaug::Session* the_session = nullptr;

int app_init(Tcl_Interp* interp) {
  if (Tcl_Init(interp) == TCL_ERROR) return TCL_ERROR;

  pdnaug::register_db_commands(interp, *the_session);
#ifdef PDNAUG_HAVE_GRID_COMMANDS
  pdnaug::register_grid_commands(interp, *the_session);
  pdnaug::register_reach_commands(interp, *the_session);
#endif

  Tcl_SetVar(interp, "tcl_rcFileName", "~/.pdnaugrc", TCL_GLOBAL_ONLY);
  return TCL_OK;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc == 2 && (std::strcmp(argv[1], "-version") == 0 || std::strcmp(argv[1], "--version") == 0)) {
    std::cout << "pdnaug " << pdnaug::version << "\n";
    return 0;
  }

  pdnaug::Session session;
  the_session = &session;

  // Tcl_Main runs a script given as first argument and exits 1 with the error on stderr if it fails
  Tcl_Main(argc, argv, app_init);
  return 0;
}
