/* Toggle and high-time count of a VCD */

#include <errno.h>
#include <stdarg.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define MAX_BITS (1 << 20)

struct bit {
  char value;
  int width;
  double since;
  long long toggles;
  double high;
};

struct signal {
  char *code;
  size_t code_length;
  char **names;
  long count;
  struct bit *bits;
};

static struct signal *signals;
static size_t signal_count;
static size_t signal_capacity;
static size_t *table;
static size_t table_size;

// Direct index of codes up to three characters
#define CODE_BASE 94
#define SHORT_CODES (CODE_BASE + CODE_BASE * CODE_BASE + CODE_BASE * CODE_BASE * CODE_BASE)

static struct bit *bits;
static int32_t *short_codes;

static const char *vcd_path;
static long long line_number;

static void fail(const char *format, ...) {
  va_list arguments;
  va_start(arguments, format);
  fprintf(stderr, "vcd_activity: %s:%lld: ", vcd_path, line_number);
  vfprintf(stderr, format, arguments);
  fputc('\n', stderr);
  va_end(arguments);
  exit(1);
}

static void *allocate(size_t size) {
  void *pointer = malloc(size ? size : 1);
  if (!pointer) {
    fprintf(stderr, "vcd_activity: out of memory\n");
    exit(1);
  }
  return pointer;
}

static unsigned char allowed[256];

static int is_space(char c) {
  return c == ' ' || c == '\t';
}

static int is_digit(char c) {
  return c >= '0' && c <= '9';
}

static int is_word(char c) {
  return is_digit(c) || c == '_' || (c >= 'a' && c <= 'z') || (c >= 'A' && c <= 'Z');
}

static uint64_t hash(const char *text, size_t length) {
  uint64_t value = 1469598103934665603ull;
  for (size_t i = 0; i < length; i++) {
    value ^= (unsigned char)text[i];
    value *= 1099511628211ull;
  }
  value ^= value >> 32;
  value *= 0xff51afd7ed558ccdull;
  value ^= value >> 32;
  return value;
}

// Find the entry of a code, or the free one where it belongs
static size_t *slot(const char *code, size_t length) {
  size_t index = hash(code, length) & (table_size - 1);
  for (;;) {
    size_t *entry = &table[index];
    if (*entry == 0)
      return entry;
    struct signal *signal = &signals[*entry - 1];
    if (signal->code_length == length && memcmp(signal->code, code, length) == 0)
      return entry;
    index = (index + 1) & (table_size - 1);
  }
}

static void grow_table(void) {
  size_t old_size = table_size;
  size_t *old_table = table;
  table_size = old_size ? old_size * 2 : 1024;
  table = calloc(table_size, sizeof *table);
  if (!table) {
    fprintf(stderr, "vcd_activity: out of memory\n");
    exit(1);
  }
  for (size_t i = 0; i < old_size; i++) {
    if (old_table[i]) {
      struct signal *signal = &signals[old_table[i] - 1];
      *slot(signal->code, signal->code_length) = old_table[i];
    }
  }
  free(old_table);
}

static struct signal *find(const char *code, size_t length) {
  if (!table_size)
    return NULL;
  size_t index = *slot(code, length);
  return index ? &signals[index - 1] : NULL;
}

static long short_index(const char *code, size_t length) {
  long index = 0;
  long offset = 0;
  long span = 1;
  if (length == 0 || length > 3)
    return -1;
  for (size_t i = 0; i < length; i++) {
    if (code[i] <= ' ')
      return -2;
    offset += span;
    span *= CODE_BASE;
    index = index * CODE_BASE + (code[i] - '!');
  }
  return offset - 1 + index;
}

// Lay out the bit states
static void place_bits(void) {
  size_t total = 0;
  for (size_t s = 0; s < signal_count; s++)
    total += signals[s].count;
  if (total >= INT32_MAX)
    fail("too many bits");
  bits = calloc(total ? total : 1, sizeof *bits);
  short_codes = calloc(SHORT_CODES, sizeof *short_codes);
  if (!bits || !short_codes) {
    fprintf(stderr, "vcd_activity: out of memory\n");
    exit(1);
  }
  total = 0;
  for (size_t s = 0; s < signal_count; s++) {
    struct signal *signal = &signals[s];
    signal->bits = bits + total;
    signal->bits[0].width = (int)signal->count;
    long index = short_index(signal->code, signal->code_length);
    if (index >= 0)
      short_codes[index] = (int32_t)(total + 1);
    total += signal->count;
  }
}

static struct bit *lookup(const char *code, size_t length) {
  long index = short_index(code, length);
  if (index >= 0)
    return short_codes[index] ? bits + short_codes[index] - 1 : NULL;
  if (index == -2)
    return NULL;
  struct signal *signal = find(code, length);
  return signal ? signal->bits : NULL;
}

static char *copy(const char *text, size_t length) {
  char *result = allocate(length + 1);
  memcpy(result, text, length);
  result[length] = '\0';
  return result;
}

// Split a line at blanks
static int split(const char *line, size_t length, const char **words, size_t *lengths, int limit) {
  int count = 0;
  size_t i = 0;
  while (i < length) {
    while (i < length && is_space(line[i]))
      i++;
    if (i == length)
      break;
    size_t start = i;
    while (i < length && !is_space(line[i]))
      i++;
    if (count < limit) {
      words[count] = line + start;
      lengths[count] = i - start;
    }
    count++;
  }
  return count;
}

static int word_is(const char *word, size_t length, const char *text) {
  return length == strlen(text) && memcmp(word, text, length) == 0;
}

// Parse a decimal word
static long long parse_count(const char *word, size_t length, long long limit) {
  long long value = 0;
  if (length == 0)
    fail("expected a number");
  for (size_t i = 0; i < length; i++) {
    if (!is_digit(word[i]))
      fail("expected a number, found '%.*s'", (int)length, word);
    value = value * 10 + (word[i] - '0');
    if (value > limit)
      fail("number out of range '%.*s'", (int)length, word);
  }
  return value;
}

// Read the unit of a timescale
static double parse_scale(const char *unit, size_t length) {
  static const char *suffixes[] = {"s", "ms", "us", "ns", "ps", "fs"};
  static const double factors[] = {1e9, 1e6, 1e3, 1.0, 1e-3, 1e-6};
  size_t i = 0;
  long long number = 0;
  while (i < length && is_digit(unit[i])) {
    number = number * 10 + (unit[i] - '0');
    if (number > (1ll << 53))
      fail("timescale out of range");
    i++;
  }
  if (i == 0)
    fail("cannot read the timescale '%.*s'", (int)length, unit);
  while (i < length && is_space(unit[i]))
    i++;
  size_t start = i;
  while (i < length && is_word(unit[i]))
    i++;
  for (int j = 0; j < 6; j++) {
    if (word_is(unit + start, i - start, suffixes[j]))
      return (double)number * factors[j];
  }
  fail("unknown timescale unit '%.*s'", (int)length, unit);
  return 0.0;
}

// Record a $var line
// A code declared again keeps its first place in the output and takes the new names.
static void declare(const char **words, size_t *lengths, int count) {
  if (count < 5)
    fail("short $var line");
  long long width = parse_count(words[2], lengths[2], MAX_BITS);
  if (width < 1)
    fail("zero width $var");
  const char *code = words[3];
  size_t code_length = lengths[3];
  const char *name = words[4];
  size_t name_length = lengths[4];
  while (name_length && *name == '\\') {
    name++;
    name_length--;
  }

  // Take the bit range from the word after the name
  long long first = width - 1;
  long long last = 0;
  if (width != 1 && count > 6) {
    const char *range = words[5];
    size_t length = lengths[5];
    size_t i = 1;
    size_t colon;
    if (length > 0 && range[0] == '[') {
      while (i < length && is_digit(range[i]))
        i++;
      colon = i;
      if (colon > 1 && colon < length && range[colon] == ':') {
        i++;
        while (i < length && is_digit(range[i]))
          i++;
        if (i > colon + 1 && i < length && range[i] == ']') {
          first = parse_count(range + 1, colon - 1, MAX_BITS);
          last = parse_count(range + colon + 1, i - colon - 1, MAX_BITS);
        }
      }
    }
  }
  long long step = first >= last ? -1 : 1;
  long bit_count = (long)((last - first) * step + 1);

  char **names = allocate(bit_count * sizeof *names);
  for (long i = 0; i < bit_count; i++) {
    if (width == 1) {
      names[i] = copy(name, name_length);
    } else {
      char index[32];
      int index_length = snprintf(index, sizeof index, "[%lld]", first + i * step);
      names[i] = allocate(name_length + index_length + 1);
      memcpy(names[i], name, name_length);
      memcpy(names[i] + name_length, index, index_length + 1);
    }
  }

  struct signal *signal = find(code, code_length);
  if (signal) {
    for (long i = 0; i < signal->count; i++)
      free(signal->names[i]);
    free(signal->names);
  } else {
    if (2 * (signal_count + 1) > table_size)
      grow_table();
    if (signal_count == signal_capacity) {
      signal_capacity = signal_capacity ? 2 * signal_capacity : 1024;
      signals = realloc(signals, signal_capacity * sizeof *signals);
      if (!signals) {
        fprintf(stderr, "vcd_activity: out of memory\n");
        exit(1);
      }
    }
    signal = &signals[signal_count++];
    signal->code = copy(code, code_length);
    signal->code_length = code_length;
    signal->bits = NULL;
    *slot(code, code_length) = signal_count;
  }
  signal->names = names;
  signal->count = bit_count;
}

// Apply one bit change
// Keep this order of the sums, because their rounding shows in the last digit of the rates.
static void change(struct bit *bit, char value, double now) {
  if (bit->value) {
    if (bit->value == '1')
      bit->high = bit->high + now - bit->since;
    if ((bit->value == '0' || bit->value == '1') && (value == '0' || value == '1') && bit->value != value)
      bit->toggles++;
  }
  bit->value = value;
  bit->since = now;
}

static char lower(char c) {
  return c >= 'A' && c <= 'Z' ? c + 32 : c;
}

static double number_argument(const char *text, const char *what) {
  char *end;
  double value = strtod(text, &end);
  if (*end)
    fail("bad %s '%s'", what, text);
  return value;
}

int main(int argc, char **argv) {
  if (argc != 6) {
    fprintf(stderr, "usage: vcd_activity VCD ACTIVITY START_NS END_NS PERIOD_NS\n");
    return 2;
  }
  vcd_path = argv[1];
  for (int c = 0x20; c < 0x7f; c++)
    allowed[c] = 1;
  allowed['\t'] = 1;
  double start_ns = number_argument(argv[3], "start");
  double end_ns = number_argument(argv[4], "end");
  double period_ns = number_argument(argv[5], "period");
  if (!(end_ns > start_ns))
    fail("empty window");

  FILE *input = fopen(vcd_path, "rb");
  if (!input)
    fail("%s", strerror(errno));

  size_t capacity = 1 << 24;
  char *buffer = allocate(capacity);
  size_t filled = 0;
  size_t position = 0;
  int at_end = 0;
  int in_header = 1;
  int want_unit = 0;
  double scale = 1.0;
  double now = start_ns;
  const char *words[8];
  size_t lengths[8];

  for (;;) {
    // Find the next line, refilling the buffer as needed
    char *newline = memchr(buffer + position, '\n', filled - position);
    if (!newline && !at_end) {
      memmove(buffer, buffer + position, filled - position);
      filled -= position;
      position = 0;
      if (filled == capacity) {
        capacity *= 2;
        buffer = realloc(buffer, capacity);
        if (!buffer) {
          fprintf(stderr, "vcd_activity: out of memory\n");
          return 1;
        }
      }
      size_t got = fread(buffer + filled, 1, capacity - filled, input);
      if (got == 0) {
        if (ferror(input))
          fail("read error");
        at_end = 1;
      }
      filled += got;
      continue;
    }
    if (!newline && position == filled)
      break;
    char *line = buffer + position;
    size_t length = newline ? (size_t)(newline - line) : filled - position;
    position += length + (newline ? 1 : 0);
    line_number++;

    // Refuse control and non-ASCII bytes, which the word splitting does not handle
    for (size_t i = 0; i < length; i++) {
      if (!allowed[(unsigned char)line[i]])
        fail("unexpected byte 0x%02x", (unsigned char)line[i]);
    }

    if (in_header) {
      if (want_unit) {
        while (length && is_space(*line)) {
          line++;
          length--;
        }
        while (length && is_space(line[length - 1]))
          length--;
        scale = parse_scale(line, length);
        want_unit = 0;
        continue;
      }
      int count = split(line, length, words, lengths, 8);
      if (count == 0)
        continue;
      if (word_is(words[0], lengths[0], "$timescale")) {
        if (count > 2) {
          // Join the words between the keyword and the last word
          if (count > 8)
            fail("cannot read the timescale");
          char joined[256];
          size_t joined_length = 0;
          for (int i = 1; i < count - 1; i++) {
            if (joined_length + lengths[i] + 1 >= sizeof joined)
              fail("cannot read the timescale");
            if (i > 1)
              joined[joined_length++] = ' ';
            memcpy(joined + joined_length, words[i], lengths[i]);
            joined_length += lengths[i];
          }
          scale = parse_scale(joined, joined_length);
        } else {
          want_unit = 1;
        }
      } else if (word_is(words[0], lengths[0], "$var")) {
        declare(words, lengths, count);
      } else if (word_is(words[0], lengths[0], "$enddefinitions")) {
        in_header = 0;
        place_bits();
      }
      continue;
    }

    char head = length ? line[0] : '\n';
    if (head == '#') {
      size_t i = 1;
      while (i < length && is_space(line[i]))
        i++;
      int negative = 0;
      if (i < length && (line[i] == '+' || line[i] == '-')) {
        negative = line[i] == '-';
        i++;
      }
      size_t digits = i;
      long long time = 0;
      while (i < length && is_digit(line[i])) {
        if (time > (INT64_MAX - 9) / 10)
          fail("time out of range");
        time = time * 10 + (line[i] - '0');
        i++;
      }
      if (i == digits)
        fail("cannot read the time '%.*s'", (int)length, line);
      while (i < length && is_space(line[i]))
        i++;
      if (i != length)
        fail("cannot read the time '%.*s'", (int)length, line);
      now = (double)(negative ? -time : time) * scale;
    } else if (head == '0' || head == '1' || head == 'x' || head == 'z' || head == 'X' || head == 'Z') {
      size_t first = 1;
      size_t last = length;
      while (first < last && is_space(line[first]))
        first++;
      while (last > first && is_space(line[last - 1]))
        last--;
      // A scalar change on a vector code sets its first bit only
      struct bit *bit = lookup(line + first, last - first);
      if (bit)
        change(bit, lower(head), now);
    } else if (head == 'b' || head == 'B') {
      int count = split(line + 1, length - 1, words, lengths, 2);
      if (count != 2)
        fail("cannot read the vector change '%.*s'", (int)length, line);
      struct bit *bit = lookup(words[1], lengths[1]);
      if (bit) {
        // Pad a short value with 0 whatever its top bit
        long width = bit->width;
        long given = (long)lengths[0];
        for (long i = 0; i < width; i++) {
          long from = given - width + i;
          char value = from < 0 ? '0' : lower(words[0][from]);
          change(&bit[i], value, now);
        }
      }
    }
  }
  if (want_unit)
    fail("no unit after $timescale");
  fclose(input);

  // Write the rate and high fraction of every bit that was seen
  FILE *output = fopen(argv[2], "w");
  if (!output) {
    fprintf(stderr, "vcd_activity: %s: %s\n", argv[2], strerror(errno));
    return 1;
  }
  double duration = end_ns - start_ns;
  for (size_t s = 0; s < signal_count; s++) {
    struct signal *signal = &signals[s];
    if (!signal->bits)
      continue;
    for (long i = 0; i < signal->count; i++) {
      struct bit *bit = &signal->bits[i];
      if (!bit->value)
        continue;
      double high_time = bit->high + (bit->value == '1' ? end_ns - bit->since : 0.0);
      double fraction = high_time / duration;
      fraction = 0.0 > fraction ? 0.0 : fraction;
      fraction = 1.0 < fraction ? 1.0 : fraction;
      fprintf(output, "{%s} %.6g %.4f\n", signal->names[i], (double)bit->toggles * period_ns / duration, fraction);
    }
  }
  if (ferror(output) | fclose(output)) {
    fprintf(stderr, "vcd_activity: cannot write %s\n", argv[2]);
    remove(argv[2]);
    return 1;
  }
  return 0;
}
