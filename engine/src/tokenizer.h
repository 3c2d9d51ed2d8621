// LEF and DEF tokens
#pragma once

#include <charconv>
#include <cstdlib>
#include <stdexcept>
#include <string>
#include <string_view>

namespace pdnaug {

// Message carries the file and line
class ParseError : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

// Splits a whole file into words, with ';', '(' and ')' as words of their own.
// A backslash keeps the next character in the word, as DEF escapes names.
class Tokenizer {
 public:
  explicit Tokenizer(const std::string& path);

  bool at_end();
  std::string_view peek();
  std::string_view get();
  bool accept(std::string_view word);
  void expect(std::string_view word);
  int line() const { return token_line_; }
  const std::string& path() const { return path_; }

  [[noreturn]] void fail(const std::string& message) const;

  double get_double();
  long long get_integer();
  std::string get_string();

  // Skip up to and including the next ';'
  void skip_statement();

  // Contents of the file, for hashing
  const std::string& text() const { return text_; }

 private:
  void scan();

  std::string path_;
  std::string text_;
  std::size_t position_ = 0;
  int line_ = 1;
  int token_line_ = 0;
  bool have_next_ = false;
  std::string_view next_;
  int next_line_ = 0;
};

inline bool is_word_break(char c) {
  return c == ' ' || c == '\t' || c == '\n' || c == '\r' || c == ';' || c == '(' || c == ')';
}

}  // namespace pdnaug
