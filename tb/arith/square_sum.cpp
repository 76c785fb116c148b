#include <cstdint>
#include <cstdio>
#include <cstdlib>

#include "Vcheck.h"
#include "verilated.h"

// usage: square_sum WIDTH CLEAR_CARRY_BITS
int main(int argc, char** argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: %s WIDTH CLEAR_CARRY_BITS\n", argv[0]);
    return 2;
  }
  const int width = std::atoi(argv[1]);
  const int clear_bits = std::atoi(argv[2]);

  VerilatedContext context;
  Vcheck check{&context};

  uint64_t cases = 0;
  uint64_t failures = 0;
  uint64_t carry_bits = 0;
  for (uint64_t first = 0; first < (1ull << width); first++) {
    check.first = first;
    for (uint64_t second = 0; second < (1ull << width); second++) {
      check.second = second;
      check.eval();
      cases++;
      carry_bits |= check.carry;
      if (!check.ok) {
        if (failures < 5) {
          std::printf("mismatch: first 0x%llx second 0x%llx sum 0x%llx carry 0x%llx expected 0x%llx\n",
                      (unsigned long long)first, (unsigned long long)second, (unsigned long long)check.sum,
                      (unsigned long long)check.carry, (unsigned long long)check.expected);
        }
        failures++;
      }
    }
  }

  // the lowest carry row bits that are never set, for callers that skip them
  int zero_bits = 0;
  while (zero_bits < 64 && !((carry_bits >> zero_bits) & 1)) {
    zero_bits++;
  }
  std::printf("cases %llu failures %llu carry row bits below %d never set\n", (unsigned long long)cases,
              (unsigned long long)failures, zero_bits);
  check.final();

  // error_unit takes the carry into bit 10 from bits 9 to 7 alone
  if (zero_bits < clear_bits) {
    std::printf("carry row bit %d is set, the caller needs bits below %d clear\n", zero_bits, clear_bits);
    return 1;
  }
  return failures == 0 && cases > 0 ? 0 : 1;
}
