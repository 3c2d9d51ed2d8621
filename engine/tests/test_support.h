// Unit test support
#pragma once

#include <tcl.h>

#include <cstdio>
#include <cstdlib>
#include <string>

#include "session.h"

namespace pdnaug_test {

inline int failures = 0;

inline void check(bool condition, const std::string& what) {
  std::printf("  %-4s %s\n", condition ? "ok" : "FAIL", what.c_str());
  std::fflush(stdout);
  if (!condition) ++failures;
}

inline void step(const std::string& what) {
  std::printf("%s\n", what.c_str());
  std::fflush(stdout);
}

inline int finish(const char* name) {
  if (failures) std::printf("%s: %d checks failed\n", name, failures);
  else std::printf("%s: all checks passed\n", name);
  return failures ? 1 : 0;
}

// Path of a file of the platform, which the tests need; a missing one fails the test
inline std::string platform_file(const std::string& relative) {
  const char* flow = std::getenv("FLOW_HOME");
  if (!flow) {
    std::printf("FAIL FLOW_HOME is not set, so the platform LEF cannot be found\n");
    std::exit(1);
  }
  return std::string(flow) + "/platforms/ihp-sg13g2/" + relative;
}

inline std::string case_file(const std::string& name) { return std::string(PDNAUG_CASES) + "/" + name; }

// Session with the database commands in a Tcl interpreter
struct Shell {
  pdnaug::Session session;
  Tcl_Interp* interp;

  Shell() : interp(Tcl_CreateInterp()) { pdnaug::register_db_commands(interp, session); }
  ~Shell() { Tcl_DeleteInterp(interp); }

  // Result of a script, or "ERROR: message" when it fails
  std::string eval(const std::string& script) {
    int status = Tcl_Eval(interp, script.c_str());
    std::string result = Tcl_GetStringResult(interp);
    return status == TCL_OK ? result : "ERROR: " + result;
  }

  bool load(const std::string& def = case_file("rules_block.def")) {
    std::string script = "read_lef {" + platform_file("lef/sg13g2_tech.lef") + "}\n" + "read_lef {" +
                         platform_file("lef/sg13g2_stdcell.lef") + "}\n" + "read_lef {" + case_file("test_block.lef") +
                         "}\n" + "read_def {" + def + "}";
    std::string result = eval(script);
    if (result.rfind("ERROR", 0) == 0) {
      std::printf("FAIL loading the test block: %s\n", result.c_str());
      return false;
    }
    return true;
  }
};

inline bool starts_with(const std::string& text, const std::string& prefix) { return text.rfind(prefix, 0) == 0; }

}  // namespace pdnaug_test
