#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>

#include "Vcheck.h"
#include "verilated.h"

// usage: booth_rows MULTIPLIER_BITS MULTIPLICAND_BITS NEGATE_VALUES
int main(int argc, char** argv) {
  if (argc != 4) {
    std::fprintf(stderr, "usage: %s MULTIPLIER_BITS MULTIPLICAND_BITS NEGATE_VALUES\n", argv[0]);
    return 2;
  }
  const int multiplier_bits = std::atoi(argv[1]);
  const int multiplicand_bits = std::atoi(argv[2]);
  const std::string negate_values = argv[3];

  VerilatedContext context;
  Vcheck check{&context};

  uint64_t cases = 0;
  uint64_t failures = 0;
  for (char negate : negate_values) {
    check.negate = negate == '1';
    for (uint64_t multiplicand = 0; multiplicand < (1ull << multiplicand_bits); multiplicand++) {
      check.multiplicand = multiplicand;
      for (uint64_t multiplier = 0; multiplier < (1ull << multiplier_bits); multiplier++) {
        check.multiplier = multiplier;
        check.eval();
        cases++;
        if (!check.ok) {
          if (failures < 5) {
            std::printf("mismatch: negate %c multiplier 0x%llx multiplicand 0x%llx rows sum 0x%llx expected 0x%llx\n",
                        negate, (unsigned long long)multiplier, (unsigned long long)multiplicand,
                        (unsigned long long)check.total, (unsigned long long)check.expected);
          }
          failures++;
        }
      }
    }
  }

  std::printf("cases %llu failures %llu\n", (unsigned long long)cases, (unsigned long long)failures);
  check.final();
  return failures == 0 && cases > 0 ? 0 : 1;
}
