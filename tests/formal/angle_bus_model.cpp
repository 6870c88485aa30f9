#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <unordered_map>
#include <vector>

// SUBBAND STATES
// The count is the cycles since beat 0 for IDLE, BEAT1 and BEAT2, and the cycles waited for DUE.
enum Phase { IDLE, HELD, DUE, BEAT1, BEAT2 };

struct Subband {
  Phase phase;
  int count;
};

static int write_gap = 21;

static int encode(Subband b) {
  switch (b.phase) {
    case IDLE:
      return b.count - 1;
    case HELD:
      return 31;
    case DUE:
      return 32 + b.count;
    case BEAT1:
      return 40 + b.count;
    default:
      return 80 + b.count;
  }
}

static Subband decode(int code) {
  if (code < 31) {
    return {IDLE, code + 1};
  }
  if (code == 31) {
    return {HELD, 0};
  }
  if (code < 40) {
    return {DUE, code - 32};
  }
  if (code < 80) {
    return {BEAT1, code - 40};
  }
  return {BEAT2, code - 80};
}

// The subbands are interchangeable once ties go every way, so a state is the sorted list of their codes.
typedef uint64_t State;

static State pack(std::vector<int> codes) {
  std::sort(codes.begin(), codes.end());
  State state = 0;
  for (int s = 0; s < 8; s++) {
    state |= (State)codes[s] << (7 * s);
  }
  return state;
}

static void unpack(State state, Subband *bands) {
  for (int s = 0; s < 8; s++) {
    bands[s] = decode((state >> (7 * s)) & 127);
  }
}

static int urgency(Subband b) {
  switch (b.phase) {
    case DUE:
      return 15 + b.count;
    case BEAT1:
      return b.count + 1;
    case BEAT2:
      return b.count;
    default:
      return -1;
  }
}

static void print_state(int cycle, State state) {
  Subband bands[8];
  unpack(state, bands);
  printf("%5d ", cycle);
  for (int s = 0; s < 8; s++) {
    switch (bands[s].phase) {
      case IDLE:
        printf(" idle/%-2d ", bands[s].count);
        break;
      case HELD:
        printf(" held    ");
        break;
      case DUE:
        printf(" due/%-3d ", bands[s].count);
        break;
      case BEAT1:
        printf(" beat1/%-2d", bands[s].count);
        break;
      default:
        printf(" beat2/%-2d", bands[s].count);
        break;
    }
  }
  printf("\n");
}

int main(int argc, char **argv) {
  for (int i = 1; i < argc; i++) {
    if (!strcmp(argv[i], "--write-gap") && i + 1 < argc) {
      write_gap = atoi(argv[++i]);
    } else {
      fprintf(stderr, "usage: %s [--write-gap N]\n", argv[0]);
      return 2;
    }
  }
  if (write_gap < 2 || write_gap > 30) {
    fprintf(stderr, "write gap %d out of range\n", write_gap);
    return 2;
  }

  std::vector<int> reset_codes(8, encode({IDLE, write_gap}));
  State reset = pack(reset_codes);
  std::unordered_map<State, State> parent;
  parent.reserve(1 << 24);
  parent[reset] = reset;
  std::vector<State> frontier{reset};
  int depth = 0;

  while (!frontier.empty()) {
    std::vector<State> next;
    for (State state : frontier) {
      Subband bands[8];
      unpack(state, bands);

      // GRANT CHOICES
      // Any eligible beat of the highest urgency, one per distinct subband state.
      int top = -1;
      for (int s = 0; s < 8; s++) {
        top = std::max(top, urgency(bands[s]));
      }
      std::vector<int> grants;
      for (int s = 0; s < 8; s++) {
        if (top >= 0 && urgency(bands[s]) == top) {
          bool seen = false;
          for (int g : grants) {
            seen = seen || encode(bands[g]) == encode(bands[s]);
          }
          if (!seen) {
            grants.push_back(s);
          }
        }
      }
      if (grants.empty()) {
        grants.push_back(-1);
      }

      int held = 0;
      int writable = -1;
      for (int s = 0; s < 8; s++) {
        if (bands[s].phase == HELD) {
          held++;
        }
        if (bands[s].phase == IDLE && bands[s].count == write_gap) {
          writable = s;
        }
      }

      for (int grant : grants) {

        // VIOLATIONS
        // An angle that the next write may overwrite, or a beat 0 that would wait a seventh cycle.
        const char *violation = nullptr;
        for (int s = 0; s < 8; s++) {
          bool granted = s == grant;
          if (bands[s].phase == BEAT1 && bands[s].count >= write_gap) {
            violation = "angle register exposed to overwrite (beat 1 pending)";
          }
          if (bands[s].phase == BEAT2 && bands[s].count >= write_gap && !granted) {
            violation = "angle register exposed to overwrite (beat 2 pending)";
          }
          if (bands[s].phase == DUE && bands[s].count >= 6 && !granted) {
            violation = "beat 0 waits a seventh cycle";
          }
        }
        if (violation) {
          printf("VIOLATION: %s at cycle %d after reset\n", violation, depth + 1);
          std::vector<State> path;
          for (State p = state;; p = parent[p]) {
            path.push_back(p);
            if (p == reset) {
              break;
            }
          }
          std::reverse(path.begin(), path.end());
          for (size_t cycle = 0; cycle < path.size(); cycle++) {
            print_state((int)cycle + 1, path[cycle]);
          }
          return 1;
        }

        // SUCCESSORS WITHOUT WRITES OR RELEASES
        Subband after[8];
        for (int s = 0; s < 8; s++) {
          Subband b = bands[s];
          bool granted = s == grant;
          switch (b.phase) {
            case IDLE:
              after[s] = {IDLE, std::min(write_gap, b.count + 1)};
              break;
            case HELD:
              after[s] = b;
              break;
            case DUE:
              after[s] = granted ? Subband{BEAT1, 1} : Subband{DUE, b.count + 1};
              break;
            case BEAT1:
              after[s] = granted ? Subband{BEAT2, b.count + 1} : Subband{BEAT1, b.count + 1};
              break;
            default:
              after[s] = granted ? Subband{IDLE, std::min(write_gap, b.count + 1)} : Subband{BEAT2, b.count + 1};
              break;
          }
        }

        // ENVIRONMENT
        // One write, to an idle subband at the gap or to the one whose beat 2 goes at the gap, held or due
        // at once, and up to four held angles released.
        std::vector<int> targets{-1};
        if (writable >= 0) {
          targets.push_back(writable);
        }
        if (grant >= 0 && bands[grant].phase == BEAT2 && bands[grant].count == write_gap) {
          targets.push_back(grant);
        }
        for (int target : targets) {
          for (int entry = 0; entry < (target >= 0 ? 2 : 1); entry++) {
            for (int releases = 0; releases <= std::min(4, held); releases++) {
              std::vector<int> codes(8);
              int left = releases;
              for (int s = 0; s < 8; s++) {
                Subband b = after[s];
                if (bands[s].phase == HELD && left > 0) {
                  b = {DUE, 0};
                  left--;
                }
                if (s == target) {
                  b = entry ? Subband{DUE, 0} : Subband{HELD, 0};
                }
                codes[s] = encode(b);
              }
              State successor = pack(codes);
              if (parent.emplace(successor, state).second) {
                next.push_back(successor);
              }
            }
          }
        }
      }
    }
    depth++;
    frontier.swap(next);
  }

  printf("NO VIOLATION: write gap %d, %zu reachable states, search depth %d\n", write_gap, parent.size(), depth);
  return 0;
}
