/* ============================================================================
 * largest4_exhaustive.c: largest4 of ifec_combine against two max levels
 * ============================================================================
 *
 * The function largest4 of rtl/ifec_combine.sv takes the largest of four
 * signed 8-bit sums from six comparisons side by side. This program repeats
 * its lines and compares the result with larger(larger(a, b), larger(c, d)),
 * the two levels it replaces, for all 2^32 inputs. With the argument "bad" it
 * checks a variant with one comparison swapped (a_d for a_c), which must
 * fail, so that the comparison is seen to catch a wrong selection.
 *
 * Build and run: cc -O2 -o largest4 largest4_exhaustive.c && ./largest4
 */

#include <stdint.h>
#include <stdio.h>
#include <string.h>

static int8_t larger(int8_t left, int8_t right)
{
    return (left >= right) ? left : right;
}

/* The lines of largest4 in rtl/ifec_combine.sv */
static int8_t largest4(int8_t a, int8_t b, int8_t c, int8_t d, int bad)
{
    int a_b = a >= b;
    int c_d = c >= d;
    int a_c = a >= c;
    int a_d = a >= d;
    int b_c = b >= c;
    int b_d = b >= d;
    int pair_ab = a_b ? (c_d ? (bad ? a_d : a_c) : a_d) : (c_d ? b_c : b_d);
    return pair_ab ? (a_b ? a : b) : (c_d ? c : d);
}

int main(int argc, char **argv)
{
    int bad = argc > 1 && strcmp(argv[1], "bad") == 0;
    uint64_t mismatches = 0;
    for (uint64_t word = 0; word < (1ULL << 32); word++) {
        int8_t a = (int8_t)(word & 0xff);
        int8_t b = (int8_t)((word >> 8) & 0xff);
        int8_t c = (int8_t)((word >> 16) & 0xff);
        int8_t d = (int8_t)((word >> 24) & 0xff);
        if (largest4(a, b, c, d, bad) != larger(larger(a, b), larger(c, d))) {
            if (mismatches == 0) {
                printf("largest4: mismatch at a=%d b=%d c=%d d=%d\n", a, b, c, d);
            }
            mismatches++;
        }
    }
    printf("largest4%s: %llu of 2^32 inputs differ\n", bad ? " (bad variant)" : "",
           (unsigned long long)mismatches);
    return mismatches == 0 ? 0 : 1;
}
