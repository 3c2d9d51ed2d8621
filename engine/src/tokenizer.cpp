// LEF and DEF tokens
#include "tokenizer.h"

#include <fstream>
#include <sstream>

namespace pdnaug {

Tokenizer::Tokenizer(const std::string& path) : path_(path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw ParseError(path + ": cannot open file");
  std::ostringstream buffer;
  buffer << in.rdbuf();
  text_ = buffer.str();
}

void Tokenizer::scan() {
  const std::size_t size = text_.size();
  const char* data = text_.data();

  // Skip blanks and comments
  while (position_ < size) {
    char c = data[position_];
    if (c == '\n') {
      ++line_;
      ++position_;
    } else if (c == ' ' || c == '\t' || c == '\r') {
      ++position_;
    } else if (c == '#') {
      while (position_ < size && data[position_] != '\n') ++position_;
    } else {
      break;
    }
  }
  if (position_ >= size) {
    have_next_ = false;
    return;
  }

  next_line_ = line_;
  std::size_t start = position_;
  char c = data[position_];
  if (c == ';' || c == '(' || c == ')') {
    ++position_;
  } else if (c == '"') {
    ++position_;
    while (position_ < size && data[position_] != '"') {
      if (data[position_] == '\n') ++line_;
      ++position_;
    }
    if (position_ >= size) {
      token_line_ = next_line_;
      fail("unterminated string");
    }
    ++position_;
  } else {
    while (position_ < size && !is_word_break(data[position_])) {
      if (data[position_] == '\\' && position_ + 1 < size && data[position_ + 1] != '\n') ++position_;
      ++position_;
    }
  }
  next_ = std::string_view(data + start, position_ - start);
  have_next_ = true;
}

bool Tokenizer::at_end() {
  if (!have_next_) scan();
  return !have_next_;
}

std::string_view Tokenizer::peek() {
  if (!have_next_) scan();
  if (!have_next_) return std::string_view();
  return next_;
}

std::string_view Tokenizer::get() {
  if (!have_next_) scan();
  if (!have_next_) fail("unexpected end of file");
  have_next_ = false;
  token_line_ = next_line_;
  return next_;
}

bool Tokenizer::accept(std::string_view word) {
  if (peek() == word && have_next_) {
    get();
    return true;
  }
  return false;
}

void Tokenizer::expect(std::string_view word) {
  std::string_view token = get();
  if (token != word) fail("expected '" + std::string(word) + "' but found '" + std::string(token) + "'");
}

void Tokenizer::fail(const std::string& message) const {
  throw ParseError(path_ + ":" + std::to_string(token_line_ > 0 ? token_line_ : line_) + ": " + message);
}

double Tokenizer::get_double() {
  std::string_view token = get();
  double value = 0.0;
  auto result = std::from_chars(token.data(), token.data() + token.size(), value);
  if (result.ec != std::errc() || result.ptr != token.data() + token.size()) {
    fail("expected a number but found '" + std::string(token) + "'");
  }
  return value;
}

long long Tokenizer::get_integer() {
  std::string_view token = get();
  long long value = 0;
  const char* begin = token.data();
  if (!token.empty() && token[0] == '+') ++begin;
  auto result = std::from_chars(begin, token.data() + token.size(), value);
  if (result.ec != std::errc() || result.ptr != token.data() + token.size()) {
    fail("expected an integer but found '" + std::string(token) + "'");
  }
  return value;
}

std::string Tokenizer::get_string() {
  std::string_view token = get();
  if (token.size() >= 2 && token.front() == '"' && token.back() == '"') {
    return std::string(token.substr(1, token.size() - 2));
  }
  return std::string(token);
}

void Tokenizer::skip_statement() {
  while (get() != ";") {
  }
}

}  // namespace pdnaug
