# Script that stops on a refused command
puts "before the error"
read_def no_such_block.def
puts "after the error"
