// Change list tests
#include "test_support.h"
int main() { return pdnaug_test::finish("test_changes"); }
